# equal flip-flops stay apart, so that the comparison with the RTL pairs every register by name
# unloaded ones go first, which still removes the assertion counters
opt_clean
setattr -set keep 1 {t:$dff} {t:$adff} {t:$aldff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce} {t:$dffsr} {t:$dffsre}
