# A layout without its spare cells: every spare_* component and tie net is dropped.
/^COMPONENTS / || /^NETS / { inside = 1 }
/^END (COMPONENTS|NETS)/ { inside = 0 }
inside && $1 == "-" && $2 ~ /^spare_/ { dropping = 1 }
dropping { if ($0 ~ /;[ \t]*$/) dropping = 0; next }
{ print }
