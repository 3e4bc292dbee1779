include = "signoff/tarbes_evb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tarbes_evb/results/ihp-sg13g2/tarbes_evb/base/1_2_yosys.v"
odb = "build/tarbes_evb/results/ihp-sg13g2/tarbes_evb/base/6_final.odb"
gds = "build/tarbes_evb/results/ihp-sg13g2/tarbes_evb/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/tarbes_evb.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tarbes_evb.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"
