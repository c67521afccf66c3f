# ECO ROUTING
set eco_guide_layers {M2 M4}
