# The top with the opening parenthesis of spare_0_2_xor2's place left out.
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == "spare_0_2_xor2" { sub(/PLACED \(/, "PLACED"); done = 1 }
{ print }
END { if (!done) { print "spare_0_2_xor2 not found" > "/dev/stderr"; exit 1 } }
