# Decap and fill
#
# Decap cells go into the rows before detailed routing, so that the router
# sees their Metal1 and keeps the kit's spacing to it; placed after routing
# they break it. Plain fill takes only the gaps too narrow for a decap cell,
# in the same pass, since the placer stops on a gap that its cells can't fill.

set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

proc fill_rows {} {
    global fill_cells
    filler_placement $fill_cells
    global_connect
    check_placement
}
