# Testbench runs for faults found at the ports after release 1.3, and for fills to one cache set
# that could still overwrite each other in release 1.4. The design's bench holds at most
# twelve runs, so these stand as a second bench of the same testbench. make bench and make
# bench-compact run them after the design's twelve.
[[extra_bench]]
top = "kvu_tb"
files = ["tb/kvu_ref_pkg.sv", "tb/kvu_axi_mem.sv", "tb/kvu_tb.sv"]
plusargs = ["+test=load_edge", "+test=delete_stream", "+test=set_fill", "+test=ring_error", "+test=write_stall", "+test=set_stale", "+test=set_batches"]
