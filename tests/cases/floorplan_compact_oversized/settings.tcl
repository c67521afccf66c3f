# A die area limit below the compact die, so the floorplan check must fail on it.
set die_area_limit 25000
