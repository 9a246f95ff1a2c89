set sdc_mode off
source constraints/enforcer/common.sdc
