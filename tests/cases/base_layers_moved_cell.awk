# The top with spare_0_2_buf one site (54 nm) east of its place.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == "spare_0_2_buf" {
  for (field = 1; field < NF; field++) if ($field == "PLACED" || $field == "FIXED") $(field + 2) += 54
  $0 = "    " $0; done = 1
}
{ print }
END { if (!done) { print "spare_0_2_buf not found" > "/dev/stderr"; exit 1 } }
