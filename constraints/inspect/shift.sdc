set sdc_mode shift
source constraints/inspect/common.sdc
