// Slice input register: down-link items to the lanes, word credits, configuration and chunk markers
module rf_slice_link
  import rf_pkg::*;
#(
  parameter int PREDICATES = 13
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    dn_valid,
  input  logic [1:0]              dn_kind,
  input  logic [1:0]              dn_lane,
  input  logic [127:0]            dn_data,
  output logic [3:0]              dn_credit,

  output logic [3:0]              lane_word_valid,
  output logic [3:0]              lane_descriptor_valid,
  output logic [127:0]            lane_data,
  input  logic [7:0]              lane_release,

  output logic                    marker,
  output logic                    chunk_bad,

  output logic [PREDICATES-1:0]   cfg_enable,
  output logic [2*PREDICATES-1:0] cfg_group,
  output logic [5*PREDICATES-1:0] cfg_low_length,
  output logic [5*PREDICATES-1:0] cfg_high_length,
  output logic                    cfg_load
);

  // Input register
  logic         item_valid;
  logic [1:0]   item_kind;
  logic [1:0]   item_lane;
  logic [127:0] item_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      item_kind <= 2'd0;
      item_lane <= 2'd0;
      item_data <= '0;
    end else begin
      item_valid <= dn_valid;
      item_kind <= dn_kind;
      item_lane <= dn_lane;
      item_data <= dn_data;
    end
  end

  // Lane items
  always_comb begin
    for (int l = 0; l < LANES_PER_SLICE; l++) begin
      lane_word_valid[l] = item_valid && item_kind == DN_WORD && item_lane == l[1:0];
      lane_descriptor_valid[l] = item_valid && item_kind == DN_DESCRIPTOR && item_lane == l[1:0];
    end
  end

  assign lane_data = item_data;

  // Chunk marker
  assign marker = item_valid && item_kind == DN_MARKER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_bad <= 1'b0;
    end else if (marker) begin
      chunk_bad <= item_data[8];
    end
  end

  // Configuration registers
  logic config_item;

  assign config_item = item_valid && item_kind == DN_CONFIG;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      cfg_group <= '0;
      cfg_low_length <= '0;
      cfg_high_length <= '0;
    end else if (config_item) begin
      case (item_data[127:120])
        8'd0: begin
          cfg_enable <= item_data[PREDICATES-1:0];
          cfg_group <= item_data[40 +: 2*PREDICATES];
        end
        8'd1: begin
          cfg_low_length <= item_data[5*PREDICATES-1:0];
        end
        8'd2: begin
          cfg_high_length <= item_data[5*PREDICATES-1:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Configuration load, in the cycle where the new part is seen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= config_item;
    end
  end

  // Word credits. A lane can free two words in one cycle when it changes block,
  // so the pulses wait in a small count per lane.
  logic [3:0] credit_pending [LANES_PER_SLICE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_credit <= 4'd0;
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        credit_pending[l] <= 4'd0;
      end
    end else begin
      for (int l = 0; l < LANES_PER_SLICE; l++) begin
        dn_credit[l] <= credit_pending[l] != 4'd0 || lane_release[2*l +: 2] != 2'd0;
        credit_pending[l] <= credit_pending[l] + {2'd0, lane_release[2*l +: 2]} - {3'd0, credit_pending[l] != 4'd0 || lane_release[2*l +: 2] != 2'd0};
      end
    end
  end

endmodule
