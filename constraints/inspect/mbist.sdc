set sdc_mode mbist
source constraints/inspect/common.sdc
