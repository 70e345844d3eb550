# Kit cell models with an assignment for each delayed net that $recrem names.
# Verilator drives the delayed nets of $setuphold but not those of $recrem,
# which would hold every flop in reset.
/^module / { count = 0 }
/\$recrem/ {
    line = $0
    gsub(/[ \t();]/, "", line)
    split(line, fields, ",")
    sub(/^\$recrem(posedge|negedge)/, "", fields[1])
    count++
    assign[count] = "\tassign " fields[8] " = " fields[1] ";"
}
/^endmodule/ { for (i = 1; i <= count; i++) print assign[i] }
{ print }
