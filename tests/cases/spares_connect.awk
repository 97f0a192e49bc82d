# The connections of a patch list made on a DEF, for the spares check: each listed pin leaves the net that it is
# on and joins the named net, which is added where the DEF has none of that name.
# awk -f spares_connect.awk PATCH_LIST DEF DEF (the DEF is read twice, first for its net names)
FNR == 1 { file++ }
file == 1 {
  if ($0 ~ /^[ \t]*#/ || NF == 0) next
  if ($1 == "instance" && $2 == "pin") { connections = 1; next }
  if (!connections) next
  split($0, fields, "\t")
  token = "( " fields[1] " " fields[2] " )"
  moved[++count] = token
  joining[fields[3]] = joining[fields[3]] " " token
  next
}
/^NETS [0-9]+ ;/ { nets = 1 }
/^END NETS/ { nets = 0 }
file == 2 { if (nets && $1 == "-") existing[$2] = 1; next }
nets && /^NETS [0-9]+ ;/ {
  for (net in joining) if (!(net in existing)) added++
  $2 += added
}
nets {
  for (item = 1; item <= count; item++)
    while ((at = index($0, moved[item])) > 0) $0 = substr($0, 1, at - 1) substr($0, at + length(moved[item]))
  if ($1 == "-" && ($2 in joining)) {
    end = index($0, "- " $2 " ") + length($2) + 1
    $0 = substr($0, 1, end) joining[$2] substr($0, end + 1)
    joined[$2] = 1
  }
}
/^END NETS/ {
  for (net in joining) if (!(net in existing)) { print "    - " net joining[net] " + USE SIGNAL ;"; joined[net] = 1 }
}
{ print }
END {
  if (!count) { print "no connections in " ARGV[1] > "/dev/stderr"; exit 1 }
  for (net in joining) if (!(net in joined)) { print "net " net " not found" > "/dev/stderr"; exit 1 }
}
