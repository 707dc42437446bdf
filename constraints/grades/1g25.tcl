# Speed grade 1.25 GHz
set ::wau_grade 1g25
set ::wau_clk_period 800.0

# Least input delays that the grade budgets apart (ps). At 800 ps the partitions' registered inputs
# have no setup slack left for hold delay, and the top keeps hold slack at them of at least +45 ps
# (bank's own inputs), +80 ps (query's east inputs) and +65 ps (query's west inputs).
set ::wau_bank_input_min 20.0
set ::wau_query_east_min 30.0
set ::wau_query_west_min 0.0

# The top's share of the query partition's west budgets (ps). With the west inputs' least delay at
# 0, the top puts their hold delay on its legs: a delay cell and the port buffer come to some 60 ps
# on the way in at the slow corner.
set ::wau_query_leg_in 60.0
set ::wau_query_leg_out 50.0
