set sdc_mode on
source constraints/enforcer/common.sdc
