tb/frame_pkg.sv
tb/frame_builder.sv
tb/tcp_endpoint.sv
tb/enforcer_model.sv
tb/stream_source.sv
tb/tag_source.sv
tb/ingress_monitor.sv
tb/stream_sink.sv
tb/axil_master.sv
tb/power_driver.sv
tb/enforcer_tb.sv
