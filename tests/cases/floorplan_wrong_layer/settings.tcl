# Signal routing up to M8 breaks the block's layer limit, so the floorplan check must fail on it.
set signal_layers {M2 M8}
