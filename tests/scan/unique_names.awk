# Gives a suffix to every instance that carries the name of a net or port of its module
# Usage: awk -v renamed=LIST -f unique_names.awk NETLIST.v NETLIST.v
FNR == NR {
  if ($1 ~ /^(wire|input|output)$/) {
    line = $0
    sub(/ *; *$/, "", line)
    count = split(line, fields, " ")
    declared[fields[count]] = 1
  }
  next
}

/^ [A-Za-z][A-Za-z0-9_]* [^ (]/ && $1 !~ /^(wire|input|output|inout|assign|module)$/ && ($2 in declared) {
  print $2 > renamed
  $0 = " " $1 " " $2 "_instance " substr($0, length($1) + length($2) + 4)
}

{ print }
