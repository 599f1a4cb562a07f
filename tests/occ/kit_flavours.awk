# Wrappers for the LVT and SLVT cells named on standard input around the kit's RVT models of
# the same function, which are the only Verilog models the kit ships.
# Usage: awk -v out=FILE -f kit_flavours.awk - MODEL.v...
FNR == NR {
  want[$1] = 1
  next
}

/^module .*_ASAP7_75t_R / {
  base = $2
  sub(/_R$/, "", base)
  header = $0
  keep = (base "_SL" in want) || (base "_L" in want)
  declarations = ""
  next
}

keep && /^\t(input|output) / {
  declarations = declarations $0 "\n"
  next
}

keep && /^$/ {
  ports = header
  sub(/^[^(]*\(/, "", ports)
  sub(/\);.*$/, "", ports)
  gsub(/ /, "", ports)
  count = split(ports, list, ",")
  connections = ""
  for (i = 1; i <= count; i++)
    connections = connections (i > 1 ? ", " : "") "." list[i] "(" list[i] ")"
  for (flavour in want) {
    if (flavour == base "_SL" || flavour == base "_L") {
      printf "module %s (%s);\n%s  %s_R u_cell (%s);\nendmodule\n\n", flavour, ports, declarations, base, connections > out
      delete want[flavour]
    }
  }
  keep = 0
}

END {
  printf "" >> out
  for (flavour in want) {
    print "no RVT model for " flavour
    missing = 1
  }
  exit missing
}
