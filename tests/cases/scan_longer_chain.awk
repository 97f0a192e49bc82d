# A chain report whose chain 2 has one flop more than the netlist.
BEGIN { FS = OFS = "\t" }
{ print }
$1 == 2 { last = $2; inverted = $3 }
END { print 2, last + 1, 1 - inverted, "extra" }
