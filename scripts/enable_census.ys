hierarchy -top mseq
proc
memory -nomap
memory_map
opt -full
flatten
opt_clean
opt_dff
opt_clean
bwmuxmap
opt_clean
