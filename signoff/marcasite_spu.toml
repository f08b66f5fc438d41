# Cluster top sign-off
include = ["signoff/marcasite_spu.limits.toml", "signoff/marcasite_spu.bumps.toml"]
design = "designs/marcasite_spu.json"

[[mode]]
name = "func"
sdc = ["constraints/marcasite_spu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marcasite_spu.sdc"]

[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/10_final.odb"
gds = "$top_build/10_final.gds"

# Build folder of the top and of the partition views; a run of other folders
# sets them with -D, and CI points the views at the partition it placed itself
[vars]
top_build = "build/flow/marcasite_spu"
partition_views = "build/flow/spu_partition"

# Power from the virus run's window, in which every bank is accessed
[power]
workload = "+test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"

[[macro]]
name = "spu_partition"
lef = "$partition_views/spu_partition.lef"
gds = "$partition_views/10_final.gds"
lib = { slow = "$partition_views/spu_partition_SS.lib", typical = "$partition_views/spu_partition_TT.lib", fast = "$partition_views/spu_partition_FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_partition_*"]
modes = ["func"]
reason = "each partition takes the raw resets at its pins into its own spu_sync, which the partition's sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters only its domain's spu_sync in the top"

[[crossing]]
scheme = "synchroniser"
from = ["u_host_rx.host_rx_link_up", "u_host_tx.host_tx_link_up", "u_core_reset_sync.data_out"]
reason = "link-up levels of both host links and the core domain's synchronized reset state, each into the ring master's status spu_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties the top's scan_out low"
