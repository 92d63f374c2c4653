# Flow settings of release 1.4's layouts
# Read after the block's settings, and after the derivative's for the compact layout; everything not named here is
# theirs.

# ECO
# Sign-off found the compact layout's scan enable 7.7 ps over the 320 ps slew limit at the slow corner, at a scan
# flop's SE pin, after the ECO had repaired the test controls' trees on the global router's estimate of their new
# wires (run r36). Both layouts keep 10% of the limit in hand on those trees, four times that overshoot.
set eco_test_slew_margin 10
