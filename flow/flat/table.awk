# Flat timing summaries side by side: one column a session, one row for each
# figure named in keys

FNR == 1 {
  sessions++
  label[sessions] = FILENAME
  sub(/.*\//, "", label[sessions])
  sub(/_summary\.rpt$/, "", label[sessions])
}

{
  value[sessions, $1] = $2
}

END {
  count = split(keys, key)
  line = sprintf("%-28s", "")
  for (session = 1; session <= sessions; session++) {
    line = line sprintf(" %11s", label[session])
  }
  print line
  for (row = 1; row <= count; row++) {
    line = sprintf("%-28s", key[row])
    for (session = 1; session <= sessions; session++) {
      line = line sprintf(" %11s", value[session, key[row]])
    }
    print line
  }
}
