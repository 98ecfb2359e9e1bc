rtl/pb_pkg.sv
rtl/pb_ahb.sv
rtl/pb_clock_gate.sv
rtl/pb_config_sync.sv
rtl/pb_counters.sv
rtl/pb_desc.sv
rtl/pb_distributor.sv
rtl/pb_freemap.sv
rtl/pb_gather_port.sv
rtl/pb_header_port.sv
rtl/pb_ingress.sv
rtl/pb_macro_arbiter.sv
rtl/pb_pipe.sv
rtl/pb_prefix_or.sv
rtl/pb_readout.sv
rtl/pb_reset_sync.sv
rtl/pb_return_fifo.sv
rtl/pb_return_mux.sv
rtl/pb_slice.sv
rtl/pb_sram_256x128.sv
rtl/pb_sram_256x32.sv
rtl/pb_sync.sv
rtl/pb_walker.sv
rtl/pb_write_bus.sv
rtl/pb_xbar.sv
rtl/pb_xbar_arbiter.sv
rtl/skate_pb.sv
tb/models/ICGx1_ASAP7_75t_R.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x128.v
tb/pb_model.sv
tb/pb_cluster_agent.sv
tb/skate_pb_tb.sv
