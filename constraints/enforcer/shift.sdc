set sdc_mode shift
source constraints/enforcer/common.sdc
