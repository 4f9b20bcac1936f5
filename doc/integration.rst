Integration notes
=================

These notes are for the chip team that places ``rf_top`` behind a
column-scan engine. Each of the chip's eight filters is one ``rf_top``.

Pin order on the south edge
---------------------------

The scan engine's port order was not given to us as a drawing, so we
assume this one and derive our pin order from it. From west to east the
engine's edge presents sixteen groups. Group ``k`` holds two bytes of the
engine's output, which are our ``in_data`` bytes ``2k`` and ``2k+1``, and
one byte of its input, which is our ``out_data`` byte ``k``, bit 0
westmost in each byte. The four handshake pins (``in_valid``,
``in_ready``, ``out_valid``, ``out_ready``) stand between groups 7 and 8.
Our south edge mirrors that order pin for pin, so that the engine's wires
run straight across. The Pin order document lists every pin with its
position, and is written by the pin-order script from the rule above. If
the engine's real order differs, only that script's rule changes.

Each bus therefore spans the whole width of the die. The ingress buffer
for bytes ``8q`` to ``8q+7`` sits in quarter ``q`` of the spine, and the
egress packing at the centre.

West edge
---------

``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``, the register port and the
scan pins are on the west edge. The core clock enters there. The port
registers along the south edge are clocked together, about 18 ps after the
mean of the top's tree at the slow corner, within the port skew limit.

Clocks and resets
-----------------

``clk`` runs at up to 1.45 GHz and ``reg_clk`` at up to 200 MHz, with no
phase relation between them. Both resets may be asserted and released at
any time, alone or together, and must stay low for at least the length
that the Interface document gives. In scan shift both clocks come from
the tester at 10 ns, with ``scan_en`` and ``test_mode`` at 1.

Power
-----

The top's supply pins are its M9 straps, which run the full height of the
die. Each rail has a 1.6 um strap every 10.8 um, and a VSS strap lies
3.2 um west of each VDD strap. The top's static IR-drop figure assumes
that the chip's grid feeds every strap along its length, as the sign-off
command does for block pins. A chip that feeds the block from bumps
instead should put each rail's bumps on these straps and add its own drop
to the top's, within the 3% a rail that the two levels share.

Page order
----------

The host sends each column chunk's code table ahead of its data pages.
To hide the rebuild, the table of chunk ``c + 1`` should be sent while
chunk ``c`` is still being sent, at any point after its first data page;
with the table sent after all of chunk ``c``'s data, the lanes idle at
each chunk boundary for about the rebuild's length. The last page of a
pass carries the pass end flag, and the host waits for ``status.pass
active`` to fall before writing the next query's bounds.

Port limit at 16 bits a row
---------------------------

At an average of exactly 16 bits a row the page header takes 3 of the
128 beats, so the 256-bit port carries 15.6 rows a beat, below the
required 16 rows a cycle. The filter takes a beat in every cycle of a
data page, so this is the port's limit and not the filter's. The owner of
the requirement should know that 16 rows a cycle holds up to an average
of about 15.6 bits a row.
