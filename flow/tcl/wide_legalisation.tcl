# the strip under the top's flow table is full after placement, and legalisation at the stock
# limit of 500 sites and 100 rows left ingress FIFO cells unplaced after the tree's repair
# (run 12, DPL-0036), so at the top it may move a cell up to 2,000 um across and 200 um up or down
if {[info commands stock_detailed_placement] eq ""} {
    rename detailed_placement stock_detailed_placement
    proc detailed_placement {args} {
        stock_detailed_placement -max_displacement {2000 200} {*}$args
    }
}
