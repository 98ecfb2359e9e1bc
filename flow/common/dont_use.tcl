# CELLS KEPT OUT OF THE NETLIST
# Fractional drives crowd the pins on M1, as in the platform's own list.
# DFFHQx4 and the negative-edge and latch cells have no scan twin, and no
# scan flop has an asynchronous reset.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDFL* DHL* DLL*
  ICG*
  *_ASAP7_75t_SL
}

# Scan flops come only from the swap after the floorplan.
set synth_dont_use [concat $dont_use_cells SDF*]
