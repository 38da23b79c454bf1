# PATCH LAYERS
set eco_layer_min M2                     ;# cell pins on M1 are reached by V1
set eco_layer_max M5                     ;# M6 and up keep the base wires; a net with wires there gets branches
