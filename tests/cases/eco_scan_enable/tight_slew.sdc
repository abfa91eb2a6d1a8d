# dbf_tile's functional constraints with a slew limit below the scan_en
# branches' own, so that the ECO stage must rebalance and then give up
source constraints/dbf_tile.sdc
set_max_transition 60 [current_design]
