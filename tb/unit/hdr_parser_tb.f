rtl/inspect/inspect_pkg.sv
rtl/inspect/code_classifier.sv
rtl/inspect/hdr_parser.sv
tb/unit/hdr_parser_tb.sv
