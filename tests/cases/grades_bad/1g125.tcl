# Speed grade 1.125 GHz
set ::wau_grade 1g125
set ::wau_clk_period 889.0

# Least input delays that the grade budgets apart (ps): the bank's own inputs, the query's east
# inputs, and the query's west inputs, whose hold delay goes inside the query
set ::wau_bank_input_min 0.0
set ::wau_query_east_min 0.0
set ::wau_query_west_min -30.0

# The top's share of the query partition's west budgets (ps): its port buffer and wire on the way
# in and out, above the unit's own 360 ps and 400 ps
set ::wau_query_leg_in 40.0
set ::wau_query_leg_out 50.0
