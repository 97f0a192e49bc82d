# The top with one more component, a BUFx2 beside set spare_0_2, and the component count raised to match.
/^COMPONENTS [0-9]+ ;/ { $2 += 1; inside = 1 }
inside && /^END COMPONENTS/ {
  print "    - eco_added_buf BUFx2_ASAP7_75t_R + PLACED ( 47736 9180 ) N ;"; inside = 0; done = 1
}
{ print }
END { if (!done) { print "no COMPONENTS section" > "/dev/stderr"; exit 1 } }
