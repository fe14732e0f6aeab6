# steps of the ECO stage that need the place-and-route tool's own options; flow/eco_apply.tcl
# sources this file through ECO_HOOKS

# Repair of an ECO's own cells and nets, the rest set don't-touch by the caller: no cell moves, no
# placing again and no clock tree changes, which would disturb cells outside the change.
# Slew and capacitance come first, because a new register stitched into a far chain neighbour
# leaves a long scan net.
proc repair_eco_timing {setup_margin hold_margin} {
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_remap \
        -skip_cell_moves -skip_placing_again -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again -skip_size_down
}
