set sdc_mode on
source constraints/inspect/common.sdc
