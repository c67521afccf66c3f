# ECO ROUTING
set eco_guide_layers {M2 M4}
set eco_top_layer M4
