# GLOBAL ROUTING
# Crowding Metal2 slows detailed routing most, so it keeps the largest share back.
set ::layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::congestion_iterations 100

# REPAIR
set ::design_margin 20

# ANTENNAS
set ::antenna_ratio_margin 10

# FILL
# Plain fill cells only, because decap cells break rule M1.b.
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::extraction_rules $::platform_dir/rcx_patterns.rules

# TIMING ON EACH CORNER'S EXTRACTION
# After detailed routing, slow and fast are timed and repaired on their own extraction.
set ::corner_repair 1

# Nets that case analysis holds in any mode are repaired once more with the case
# settings off, because the timer carries no slew on them while the sign-off judges it
# (reports/held_nets.txt).
set ::held_net_repair 1
