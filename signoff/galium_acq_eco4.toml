# the grid and its feed points are the base's, taken over with its floorplan
include = ["signoff/galium_acq_eco3.limits.toml", "signoff/galium_acq.power.toml"]
design = "designs/galium_acq_eco4.json"
patience = 2

# the chip's revision with ECO 4, on the limits of the base with ECOs 1 to 3; files.synth is the
# base's RTL with ECOs 1 to 4 synthesized again
[files]
synth = "build/galium_acq_eco4/synth/galium_acq.v"
def = "build/galium_acq_eco4/6_final.def"
gds = "build/galium_acq_eco4/6_final.gds"

# ECO 4 changes the predictor, control and registers, so the level is laid out in full on the base's
# floorplan as the base with ECOs 1 and 2 is, spare cells included, and the neighbouring blocks keep
# building against the base's outline and pins
[frozen]
start = "build/galium_acq/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the base with ECOs 1 to 4 is laid out in the base's outline with every pin where the base put it"

[[mode]]
name = "func"
sdc = ["constraints/galium_acq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galium_acq.shift.sdc"]

# own models of the three macros, with the memory test's fault injection and checks of the datasheet's BIST_EN rule
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/galium_acq_eco4/src/tb/acq_fault_pkg.sv", "build/galium_acq_eco4/src/tb/acq_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["build/galium_acq_eco4/src/tb/acq_fault_pkg.sv", "build/galium_acq_eco4/src/tb/acq_sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/galium_acq_eco4/src/tb/acq_fault_pkg.sv", "build/galium_acq_eco4/src/tb/acq_sram_models.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are added in layout"

# shift mode first, since its entry leaves out the main mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass their synchronizers and clear every register directly; shift holds them inactive"

[[crossing]]
scheme = "synchroniser"
from = ["ring.req", "registers.ack", "core_in_reset"]
reason = "request and acknowledge levels of the ring handshake and the core-in-reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ring.req_addr", "ring.req_wdata", "ring.req_write"]
reason = "request registers held by the ring node and read by the core only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["registers.rsp_data", "registers.rsp_status"]
reason = "response registers held by the core and taken by the ring node only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset pins, released through two-flop synchronizers"

[[allow]]
what = "unread_input"
names = ["meas_data[7]", "meas_data[6]", "meas_data[5]", "meas_data[4]", "meas_data[3]", "meas_data[2]", "meas_data[1]"]
reason = "reserved bits of the measurement record, ignored by the interface definition"

# the extra rules are left out at a release of this size too
[decks]
extra_rules = false
