include = "signoff/rutile_mpa.limits.toml"
design = "design.json"
patience = 4

# core_clk and cfg_clk come from one generator, edge aligned at a 2:1 ratio
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/orfs/results/sky130hd/rutile_mpa/base/1_2_yosys.v"
odb = "build/orfs/results/sky130hd/rutile_mpa/base/6_final.odb"
gds = "build/orfs/results/sky130hd/rutile_mpa/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"
