# Swaps the second and third flop of a chain map, so that the map no longer follows the netlist.
2{h;d}
3G
