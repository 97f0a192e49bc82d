# The top with spare_0_2_nand2 turned into a NOR2x1 of the same width in the same place.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == "spare_0_2_nand2" && $3 == "NAND2x1_ASAP7_75t_R" {
  sub(/NAND2x1_ASAP7_75t_R/, "NOR2x1_ASAP7_75t_R"); done = 1
}
{ print }
END { if (!done) { print "spare_0_2_nand2 not found" > "/dev/stderr"; exit 1 } }
