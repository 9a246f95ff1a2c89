# Later repairs keep the port buffers.
set_opt_config -keep_port_buffers 1
