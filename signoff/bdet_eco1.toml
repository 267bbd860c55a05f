# bdet sign-off configuration of the floor hold change on release 1.3's layout
include = ["signoff/bdet_eco1.limits.toml", "signoff/bdet.power.toml", "signoff/bdet_eco1.frozen.toml"]
design = "build/eco/src/design.json"

# The patched RTL synthesized again, and the changed layout
[files]
synth = "build/eco/synth/bdet.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros of the kit
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Scan is inserted in the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the first global placement"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through reset synchronizers in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_fifo.read_gray", "u_ring_fifo.write_gray"]
reason = "Gray-coded pointers of the ring-to-core FIFO, each bit into its own two-flop synchronizer, so at most one bit changes at a time"

[[crossing]]
scheme = "qualified"
from = ["u_ring_fifo.g_entry[*].word"]
to = ["u_core_regs.entry_address", "u_core_regs.entry_data", "u_core_regs.entry_preamble"]
reason = "FIFO words are written in ring_clk and taken in clk only once the synchronized write pointer covers them, and an entry is not written again until the synchronized read pointer has passed it"

# Sample bits that the specification ignores
[[allow]]
what = "unread_input"
names = ["hop_tdata[12]", "hop_tdata[13]", "hop_tdata[14]", "hop_tdata[15]", "hop_tdata[28]", "hop_tdata[29]", "hop_tdata[30]", "hop_tdata[31]"]
reason = "the hop input takes I and Q as sign extensions of bits 11:0 and 27:16, so bits 15:12 and 31:28 are not read"

# SRAM pins with the kit's slew limit
[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the kit's Liberty sets 0.04 ns on addr0, addr1 and wmask0, which no sky130_fd_sc_hd cell meets at the slow corner; each switching pin is driven by a buffer placed at the pin after hold repair and is held to the constraints' 0.75 ns"


