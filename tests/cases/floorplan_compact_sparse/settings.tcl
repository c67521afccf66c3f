# A range that starts above the die's own utilization, so the compact floorplan check must fail on it.
set utilization_range {0.565 0.570}
