set sdc_mode mbist
source constraints/enforcer/common.sdc
