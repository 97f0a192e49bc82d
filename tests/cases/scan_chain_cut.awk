# cuts one scan chain: the first net that joins a flop's QN to the SI of the next flop loses its SI pin
/^NETS / { nets = 1 }
nets && !cut && / QN \)/ && / SI \)/ { cut = sub(/ \( [^ ]+ SI \)/, "") }
{ print }
