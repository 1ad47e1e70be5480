# register arrays become one flip-flop per word before the memory passes, so
# that they keep the RTL's names: the passes would widen arrays written all at
# once into a single word, and take read address registers into the read ports
memory_collect
memory_map
opt_clean
