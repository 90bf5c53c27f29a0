include = "signoff/rutile_mpa.limits.toml"
design = "eco/deskew/design.json"
patience = 4

# core_clk and cfg_clk come from one generator, edge aligned at a 2:1 ratio
related_clocks = [["core_clk", "cfg_clk"]]

# release 1.3: the lane deskew mend on release 1.1's RTL, laid out afresh by the flow (-D variant=deskew names the
# flow's database before its ECO rounds, deskew_round a round's result)
[vars]
variant = "deskew_eco"

[files]
synth = "build/orfs/results/sky130hd/rutile_mpa/deskew/1_2_yosys.v"
odb = "build/orfs/results/sky130hd/rutile_mpa/$variant/6_final.odb"
gds = "build/orfs/results/sky130hd/rutile_mpa/$variant/6_final.gds"

# the twelve-run bench of the design file leaves release 1.0's second seeds and two runs of release 1.1 to these
[[extra_bench]]
top = "rutile_mpa_tb"
files = ["build/src/tb/rutile_tb_pkg.sv", "build/src/tb/amp_bank.sv", "build/src/tb/axi_master.sv",
  "build/src/tb/rutile_mpa_tb.sv"]
plusargs = ["+test=acceptance +seed=2", "+test=resets +seed=2", "+test=deskew +seed=2 +skews=0246",
  "+test=restart +seed=1", "+test=rotation_access +seed=1"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the flow reads a run-time copy of the LEF with antenna gate areas on the inputs, and the simulations take the
# testbench's own model, which corrupts a port-1 read of the word that port 0 writes
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_models.sv"]

# the flow reads a run-time copy of the LEF with antenna gate areas on the inputs, and the simulations take the
# testbench's own model, as for the 512x32 macro
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_models.sv"]

# the SRAM views give address and mask pins a 0.04 ns transition limit that no cell of the kit meets, and their
# tables end there; these pins are held to the constraints' 1.0 ns design limit instead
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, below any driver's output transition in the kit"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

[[coverage.exclude]]
module = "bin_power"
text = ["walk_slot + 2'd1"]
reason = "with BIN_ENGINES = 1 every lane has one slot, so walk_lane_done is always 1 and the walk never steps to a second slot"

[[coverage.exclude]]
module = "cfg_bridge"
text = ["if (target[3]) begin"]
reason = "the core decode in cfg_regs gives targets 0 to 3 and 8 to 15 only, so the default arm always sees target[3] set"

[[coverage.exclude]]
module = "cfg_regs"
text = ["default: ;"]
reason = "the settings bank is clocked only in reset or for a write that hits CTRL to IRQ_ENABLE, and each of those six words has its own arm"

[[coverage.exclude]]
module = "sram_256x32"
text = ["if (read0) begin"]
reason = "port 0 of every 256x32 instance only writes, because bin_power ties web0_n low and update_log drives csb0_n and web0_n from one value, so read0 never rises"

# lane buffer crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo*.wr_gray", "u_lane_fifo*.rd_gray", "u_lane_fifo*.slip_toggle", "u_lane_deskew.lane_active"]
reason = "Gray pointers, slip toggles and lane enables each reach a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo*.storage"]
to = ["u_lane_fifo*.head"]
reason = "a buffer word is read only after the synchronized write pointer shows it written"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "cfg_rst_n", "rx_rst*_n"]
reason = "each raw reset reaches only the first stage of its own reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.u_sync.q", "u_rx_reset_sync*.u_sync.q"]
reason = "the core and lane resets clear both sides of a lane buffer through a synchronizer on the far side"

# ports that the design does not use
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register and memory word is 32 bits wide, so the byte offset of an address is ignored"

[[allow]]
what = "unread_input"
names = ["axi_wstrb", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "writes are whole words, since the interface ignores axi_wstrb, and no writable register field uses bits 31:26"

[[allow]]
what = "unread_input"
names = ["lane0_data[30]", "lane1_data[30]", "lane2_data[30]", "lane3_data[30]"]
reason = "bit 30 of a lane word is reserved and sent as zero"

