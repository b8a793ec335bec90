# Skew within a tree, gated branches included, stays under 30 ps; the
# builder's own default is a tenth of the pclk period.
lappend tree_options -max_skew 30
