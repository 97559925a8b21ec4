include = "signoff/stanger_et.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/stanger_et/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/stanger_et/base/6_final.odb"
gds = "build/flow/results/sky130hd/stanger_et/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/stanger_et.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/stanger_et.sdc"]

# run-time copies written by flow/platform.py: antenna gate area on the inputs, and the inputs' 0.04 ns
# transition limit raised to 0.25 ns
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/platform/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/flow/platform/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/din0*", "*u_sram/wmask0*", "*u_sram/csb0", "*u_sram/csb1",
        "*u_sram/web0"]
reason = "the kit's view limits these inputs to a 0.04 ns transition, which no cell of the library meets; they are held to the 0.25 ns of the run-time view and the SDC's limit"

[power]
workload = "test=workload"
from_ns = "workload_window_start_ns"
to_ns = "workload_window_end_ns"
# the chip reaches the supplies only at the die's west and east edges, so each met5 strap is fed at both ends
# (written by scripts/power_sources.py from the floorplan database)
sources.VDD = [
    ["met5", 1.60, 105.44], ["met5", 2889.50, 105.44], ["met5", 1.60, 205.44], ["met5", 2889.50, 205.44],
    ["met5", 1.60, 305.44], ["met5", 2889.50, 305.44], ["met5", 1.60, 405.44], ["met5", 2889.50, 405.44],
    ["met5", 1.60, 505.44], ["met5", 2889.50, 505.44], ["met5", 1.60, 605.44], ["met5", 2889.50, 605.44],
    ["met5", 1.60, 705.44], ["met5", 2889.50, 705.44], ["met5", 1.60, 805.44], ["met5", 2889.50, 805.44],
    ["met5", 1.60, 905.44], ["met5", 2889.50, 905.44], ["met5", 1.60, 1005.44], ["met5", 2889.50, 1005.44],
    ["met5", 1.60, 1105.44], ["met5", 2889.50, 1105.44], ["met5", 1.60, 1205.44], ["met5", 2889.50, 1205.44],
    ["met5", 1.60, 1305.44], ["met5", 2889.50, 1305.44], ["met5", 1.60, 1405.44], ["met5", 2889.50, 1405.44],
    ["met5", 1.60, 1505.44], ["met5", 2889.50, 1505.44], ["met5", 1.60, 1605.44], ["met5", 2889.50, 1605.44],
    ["met5", 1.60, 1705.44], ["met5", 2889.50, 1705.44], ["met5", 1.60, 1805.44], ["met5", 2889.50, 1805.44],
    ["met5", 1.60, 1905.44], ["met5", 2889.50, 1905.44], ["met5", 1.60, 2005.44], ["met5", 2889.50, 2005.44],
    ["met5", 1.60, 2105.44], ["met5", 2889.50, 2105.44], ["met5", 1.60, 2205.44], ["met5", 2889.50, 2205.44]
]
sources.VSS = [
    ["met5", 1.60, 55.44], ["met5", 2889.50, 55.44], ["met5", 1.60, 155.44], ["met5", 2889.50, 155.44],
    ["met5", 1.60, 255.44], ["met5", 2889.50, 255.44], ["met5", 1.60, 355.44], ["met5", 2889.50, 355.44],
    ["met5", 1.60, 455.44], ["met5", 2889.50, 455.44], ["met5", 1.60, 555.44], ["met5", 2889.50, 555.44],
    ["met5", 1.60, 655.44], ["met5", 2889.50, 655.44], ["met5", 1.60, 755.44], ["met5", 2889.50, 755.44],
    ["met5", 1.60, 855.44], ["met5", 2889.50, 855.44], ["met5", 1.60, 955.44], ["met5", 2889.50, 955.44],
    ["met5", 1.60, 1055.44], ["met5", 2889.50, 1055.44], ["met5", 1.60, 1155.44], ["met5", 2889.50, 1155.44],
    ["met5", 1.60, 1255.44], ["met5", 2889.50, 1255.44], ["met5", 1.60, 1355.44], ["met5", 2889.50, 1355.44],
    ["met5", 1.60, 1455.44], ["met5", 2889.50, 1455.44], ["met5", 1.60, 1555.44], ["met5", 2889.50, 1555.44],
    ["met5", 1.60, 1655.44], ["met5", 2889.50, 1655.44], ["met5", 1.60, 1755.44], ["met5", 2889.50, 1755.44],
    ["met5", 1.60, 1855.44], ["met5", 2889.50, 1855.44], ["met5", 1.60, 1955.44], ["met5", 2889.50, 1955.44],
    ["met5", 1.60, 2055.44], ["met5", 2889.50, 2055.44], ["met5", 1.60, 2155.44], ["met5", 2889.50, 2155.44]
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the slave takes an access in its setup or its access phase, registers are word-addressed, and no register holds write data bits 31:30 (interface, register map)"

# configuration crossing: a four-phase request and acknowledge, each through sync_2ff
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.req", "u_cdc.ack", "u_cdc.core_ready"]
reason = "request (pclk to clk), acknowledge and core-ready (clk to pclk) of the configuration handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_addr", "u_cdc.hold_write", "u_cdc.hold_wdata"]
reason = "held from the launch until the acknowledge returns, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ack_rdata", "u_cdc.ack_error"]
reason = "held while the acknowledge is high, and taken in pclk only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_1", "u_core_reset.stage_2"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage_1", "u_apb_reset.stage_2"]
modes = ["func"]
reason = "asserted asynchronously, released through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the resets are held deasserted for the whole shift"
