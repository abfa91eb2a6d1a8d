include = ["signoff/dbf_tile.limits.toml", "signoff/dbf_tile.common.toml"]

[files]
synth = "build/dbf_tile/synth.v"
odb = "build/dbf_tile/final.odb"
gds = "build/dbf_tile/final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the registers for scan registers and stitches four chains after placement; synthesis puts test_mode on the clock gates' test enables"
