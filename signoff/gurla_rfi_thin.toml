# ------------------------------------------------------------------------------
# gurla_rfi_thin.toml
# Sign-off configuration of gurla_rfi_thin
# ------------------------------------------------------------------------------

include  = "signoff/gurla_rfi.limits.toml"
design   = "design.json"

patience = 3

# The thin build folder and the base's, whose scan-inserted netlist the thin
# revision starts from
[vars]
stage = "final"
build = "build/gurla_rfi_thin"
base  = "build/gurla_rfi"

# The start netlist as the thin flow wrote it from the base's globally placed
# database. equiv proves the final netlist against it.
[files]
synth = "$build/scan.v"
odb   = "$build/$stage.odb"
gds   = "$build/final.gds"

# ------------------------------------------------------------------------------
# Late change
# ------------------------------------------------------------------------------

[frozen]
start  = "$base/global_place.odb"
keep   = ["logic", "pin_order"]
reason = "The thin revision is the late change on the frozen base: the same scan-inserted netlist, chain order included, placed and routed again in an outline cut at the south edge. Only repair and clock-tree cells may differ, and every pin keeps its edge and order."

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# 47% of the free core with the base's 633,977 um2 of standard cells of an
# earlier netlist: the core lost 14 rows (38.08 um) at the south edge, which
# left 3224.14 x 1063.52 um of die, 3,428,937.4 um2. The repaired RTL's
# 633,448 um2 take 15 rows (3224.14 x 1060.80 um). The bound follows the base
# outline and must be renewed with it.
[[goal]]
figure = "die_area_um2"
max    = 3428938

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The LEF copies add an antenna gate area to every SRAM input, which the kit's
# LEF lacks. The flow builds them under build/views.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name   = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "The SRAM Liberty limits these pins to 0.04 ns of slew, which no cell of the kit reaches. They are held to the SDC's limit instead."

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "synthesis"
reason = "The thin revision starts from the base's netlist after scan replacement and chain stitching, so the start netlist holds the scan flops and chains. The RTL ties the scan outputs low."

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Each macro counts at least 4 mW at 75 MHz. The SRAM Liberty gives each clock
# edge a fixed internal energy, whatever the port does:
#   32x512: 13.81 pJ an edge, 2 x 13.81 pJ x 75 MHz = 2.07 mW for each clock pin
#   32x256:  9.59 pJ an edge, 2 x  9.59 pJ x 75 MHz = 1.44 mW for each clock pin
# The template store, the model buffer and the capture buffers are clock
# gated. In the workload the template store's clock runs in 3.3% of cycles
# (about 0.07 mW of its own) and the model buffer's in 26.6% (about 0.38 mW),
# so each type's largest shortfall is close to the whole 4 mW. Each macro
# therefore adds the full 4 mW, which covers the shortfall of every instance.
[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Handshake requests and acknowledges, one two-stage synchronizer each
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.stream_req_reg", "u_ring.u_node.readback_ack_reg",
          "u_ring.u_sample.stream_ack_reg", "u_ring.u_sample.readback_req_reg",
          "u_ring.u_sample.sample_alive_reg"]
reason = "Single-bit handshake levels between clk and ring_clk, each through its own rfi_sync."

# Configuration and template words, and the readback words, held from request to acknowledge
[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.stream_addr[*]_reg", "u_ring.u_node.stream_data[*]_reg",
          "u_ring.u_sample.readback_addr[*]_reg", "u_ring.u_sample.readback_data[*]_reg"]
reason = "Each word register has no reset and holds its word from the request until the synchronized acknowledge. The receiving side takes it only after its synchronized request."

# Resets, through their own synchronizers in operation
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "Asynchronous assertion, release through a two-stage reset synchronizer of each domain."

# In test mode the synchronizers are bypassed, so that scan drives the resets.
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode routes the raw reset ports to the reset nets so that the tester controls them; no clock edge and reset change together in a test pattern."

# ------------------------------------------------------------------------------
# Registers that synthesis moved
# ------------------------------------------------------------------------------

[[retimed]]
registers = ["u_delay.write_enable", "u_delay.read_enable"]
reason = "Yosys merges the delay line's bank enables by their next state. write_enable[0] and read_enable[1] take ~position[0] and reset to 0 like position[0], and write_enable[1] takes position[0] like read_enable[0]."
