include = "signoff/vcn_tile.limits.toml"
design = "designs/vcn_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/vcn_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vcn_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"
