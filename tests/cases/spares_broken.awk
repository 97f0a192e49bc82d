# A lane whose set spare_0_0 has lost its flop, whose spare_1_0_inv_a drives scan_en, and whose set spare_2_0
# lies 20 um east of its place.
/^COMPONENTS / { section = "components" }
/^NETS / { section = "nets" }
/^END (COMPONENTS|NETS)/ { section = "" }
section == "components" && $2 == "spare_0_0_flop" { next }
section == "components" && $2 ~ /^spare_2_0_/ {
  for (field = 1; field < NF; field++) if ($field == "PLACED") $(field + 2) += 20000
}
section == "nets" && $1 == "-" && $2 == "scan_en" { sub(/\( PIN scan_en \)/, "( PIN scan_en ) ( spare_1_0_inv_a Y )") }
{ print }
