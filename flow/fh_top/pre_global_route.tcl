# Global routing resources
# Set here and not in FASTROUTE_TCL, so that the placer keeps the stock derating.

# Derate M6 and M7 far less than the layers below
# Over the SRAM band only M6 runs east and west, and the stock 25% derating
# leaves it one or two tracks short in each gcell over the descriptor and
# packet-buffer SRAMs east of the logic. Pin access, which the derating
# stands for, happens below M5 there.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.05
