# Global routing set-up

# Derate M6 and M7 by a fifth, in place of the platform's quarter on every layer. These two have the widest
# pitch and alone carry the wires that cross over the memory columns, which otherwise overflow the derated
# capacity above the line buffers by a few tracks.
set_global_routing_layer_adjustment M6-M7 0.20
