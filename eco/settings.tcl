# SATURATION ECO
set eco_clear_gate {u_ctrl.u_snapshot_gate.u_icg}   ;# its enable is rst | start_accept
set eco_layer_min M2                     ;# the patch's wires; cell pins on M1 are reached by V1
set eco_layer_max M5                     ;# M5 too: the 1.1 input net of read_register_q[5], which the patch moves, runs on it
set eco_leaf_penalty 15                 ;# um added to the distance of a chain flop on another clock leaf
set eco_drc_map runs/drc_windows_1_1.csv   ;# the windows that the 1.1 DRC draws judged
