rtl/cell_sync.sv
rtl/reset_sync.sv
rtl/ts_fanout.sv
rtl/enq_link.sv
rtl/deq_link.sv
rtl/ring_master.sv
rtl/egress_sched.sv
