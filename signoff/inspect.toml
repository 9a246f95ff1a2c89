include = "signoff/inspect.limits.toml"
design = "designs/inspect.json"

# A design of this size needs longer than the default time-outs.
patience = 3

[files]
synth = "build/inspect/synth.v"
def = "build/inspect/final.def"
gds = "build/inspect/final.gds"

# FUNCTIONAL ECO
# Release 1.3 is release 1.2's routed layout with a functional ECO (flow/functional_eco.tcl). The start is
# release 1.2's database, which make rebuilds from commit 63e5de0. The ECO removes the start's gates in front of
# the registers and macro inputs whose next state the change alters and adds twelve registers, each clocked
# from the nearest leaf of the start's tree and put into a scan chain; fill cells make room for its cells, and
# the router and the last repairs may add buffers and fill of their own.
[frozen]
start = "build/start/src/build/inspect/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The list is written by scripts/frozen_except.py from build/inspect/eco_change.rpt (make frozen-except), and
# make frozen-except-check compares it with that report.
except = [
  "_039358_",
  "_039359_",
  "_039360_",
  "_039626_",
  "_039633_",
  "_039634_",
  "_039635_",
  "_039636_",
  "_039637_",
  "_039638_",
  "_039639_",
  "_039640_",
  "_039641_",
  "_039642_",
  "_043344_",
  "_044319_",
  "_044320_",
  "_044321_",
  "_044322_",
  "_044323_",
  "_044324_",
  "_044325_",
  "_044326_",
  "_044327_",
  "_044328_",
  "_044329_",
  "_044330_",
  "_044331_",
  "_044332_",
  "_044333_",
  "_044334_",
  "_044335_",
  "_044336_",
  "_044337_",
  "_044338_",
  "_044339_",
  "_044340_",
  "_044341_",
  "_044342_",
  "_044343_",
  "_044344_",
  "_044345_",
  "_044346_",
  "_044347_",
  "_044348_",
  "_044349_",
  "_044350_",
  "_044351_",
  "_044352_",
  "_044353_",
  "_044354_",
  "_044355_",
  "_044356_",
  "_044357_",
  "_044358_",
  "_044359_",
  "_044360_",
  "_044361_",
  "_044362_",
  "_044363_",
  "_044364_",
  "_044365_",
  "_044366_",
  "_044367_",
  "_044368_",
  "_044369_",
  "_044370_",
  "_044371_",
  "_044372_",
  "_044373_",
  "_044374_",
  "_044375_",
  "_044376_",
  "_044377_",
  "_044378_",
  "_044379_",
  "_044380_",
  "_044381_",
  "_044382_",
  "_044383_",
  "_044384_",
  "_044385_",
  "_044386_",
  "_044387_",
  "_044388_",
  "_044389_",
  "_044390_",
  "_044391_",
  "_044392_",
  "_044393_",
  "_044394_",
  "_044395_",
  "_044396_",
  "_044397_",
  "_044398_",
  "_044399_",
  "_044400_",
  "_044401_",
  "_044402_",
  "_044403_",
  "_044404_",
  "_044405_",
  "_044406_",
  "_044407_",
  "_044408_",
  "_044409_",
  "_044410_",
  "_044411_",
  "_044412_",
  "_044413_",
  "_044414_",
  "_044415_",
  "_044416_",
  "_044417_",
  "_044418_",
  "_044419_",
  "_044420_",
  "_044421_",
  "_044422_",
  "_044423_",
  "_044424_",
  "_044425_",
  "_044426_",
  "_044427_",
  "_044428_",
  "_044429_",
  "_044430_",
  "_044431_",
  "_044432_",
  "_044433_",
  "_044434_",
  "_044435_",
  "_044436_",
  "_044437_",
  "_044438_",
  "_044439_",
  "_044440_",
  "_044441_",
  "_044442_",
  "_044443_",
  "_044444_",
  "_044445_",
  "_044446_",
  "_045391_",
  "_045392_",
  "_045393_",
  "_045394_",
  "_045395_",
  "_045396_",
  "_045400_",
  "_045401_",
  "_045402_",
  "_045403_",
  "_045404_",
  "_045405_",
  "_045406_",
  "_045407_",
  "_045408_",
  "_045409_",
  "_045410_",
  "_045411_",
  "_045412_",
  "_045416_",
  "_045417_",
  "_045418_",
  "_045419_",
  "_045420_",
  "_045421_",
  "_045422_",
  "_045423_",
  "_045424_",
  "_045425_",
  "_045426_",
  "_045427_",
  "_045428_",
  "_045429_",
  "_045430_",
  "_045433_",
  "_045435_",
  "_045436_",
  "_045437_",
  "_045438_",
  "_045439_",
  "_045440_",
  "_045441_",
  "_045442_",
  "_045443_",
  "_045444_",
  "_045445_",
  "_045446_",
  "_045447_",
  "_045451_",
  "_045453_",
  "_045454_",
  "_045455_",
  "_045456_",
  "_045458_",
  "_045459_",
  "_045460_",
  "_045461_",
  "_045462_",
  "_045463_",
  "_045464_",
  "_045465_",
  "_045466_",
  "_045467_",
  "_045468_",
  "_045469_",
  "_045470_",
  "_045471_",
  "_045472_",
  "_045473_",
  "_045474_",
  "_045475_",
  "_045476_",
  "_045477_",
  "_045478_",
  "_045479_",
  "_045480_",
  "_045481_",
  "_045482_",
  "_045483_",
  "_045484_",
  "_045485_",
  "_045486_",
  "_045487_",
  "_045488_",
  "_045489_",
  "_045490_",
  "_045491_",
  "_045492_",
  "_045493_",
  "_045494_",
  "_045495_",
  "_045496_",
  "_045497_",
  "_045498_",
  "_045499_",
  "_045500_",
  "_045501_",
  "_045502_",
  "_045503_",
  "_045504_",
  "_045505_",
  "_045506_",
  "_045507_",
  "_045509_",
  "_045510_",
  "_045511_",
  "_045512_",
  "_045513_",
  "_045514_",
  "_045515_",
  "_045516_",
  "_045517_",
  "_045518_",
  "_045519_",
  "_045520_",
  "_045521_",
  "_045522_",
  "_045523_",
  "_045524_",
  "_045525_",
  "_045526_",
  "_045527_",
  "_045528_",
  "_045529_",
  "_045530_",
  "_045531_",
  "_045532_",
  "_045533_",
  "_045534_",
  "_045535_",
  "_045536_",
  "_045537_",
  "_045538_",
  "_045539_",
  "_045540_",
  "_045564_",
  "_045565_",
  "_045566_",
  "_046163_",
  "_046164_",
  "_046165_",
  "_046166_",
  "_046167_",
  "_046168_",
  "_046169_",
  "_046170_",
  "_046172_",
  "_046173_",
  "_046174_",
  "_046175_",
  "_046176_",
  "_046177_",
  "_046178_",
  "_046179_",
  "_046180_",
  "_046181_",
  "_046182_",
  "_046183_",
  "_046184_",
  "_046185_",
  "_046186_",
  "_046187_",
  "_046188_",
  "_046189_",
  "_046190_",
  "_046191_",
  "_046192_",
  "_046193_",
  "_046194_",
  "_046195_",
  "_046196_",
  "_046197_",
  "_046198_",
  "_046199_",
  "_046200_",
  "_046201_",
  "_046202_",
  "_046203_",
  "_046204_",
  "_046205_",
  "_046206_",
  "_046207_",
  "_046208_",
  "_046209_",
  "_046210_",
  "_046211_",
  "_046212_",
  "_046213_",
  "_046214_",
  "_046215_",
  "_046216_",
  "_046217_",
  "_046218_",
  "_046219_",
  "_046220_",
  "_046221_",
  "_046222_",
  "_046223_",
  "_046224_",
  "_046225_",
  "_046226_",
  "_046227_",
  "_047625_",
  "_047626_",
  "_047627_",
  "_047628_",
  "_047630_",
  "_047631_",
  "_047632_",
  "_060534_",
  "_060535_",
  "_060536_",
  "_060537_",
  "_060538_",
  "_060539_",
  "_060540_",
  "_060541_",
  "_060542_",
  "_060543_",
  "_060544_",
  "_060545_",
  "_060546_",
  "_060547_",
  "_060548_",
  "_060549_",
  "_060550_",
  "_060551_",
  "_060552_",
  "_060553_",
  "_060554_",
  "_060555_",
  "_060556_",
  "_060557_",
  "_060558_",
  "_060559_",
  "_060560_",
  "_060561_",
  "_060562_",
  "_060563_",
  "_060564_",
  "_060565_",
  "_060566_",
  "_060567_",
  "_060568_",
  "_060569_",
  "_060570_",
  "_060571_",
  "_060572_",
  "_060573_",
  "_060574_",
  "_060575_",
  "_060576_",
  "_060577_",
  "_060578_",
  "_060579_",
  "_060580_",
  "_060581_",
  "_060582_",
  "_060583_",
  "_060584_",
  "_060585_",
  "_060586_",
  "_060587_",
  "_060588_",
  "_060589_",
  "_060590_",
  "_060591_",
  "_060592_",
  "_060593_",
  "_060594_",
  "_060595_",
  "_060596_",
  "_060597_",
  "_060598_",
  "_060599_",
  "_060600_",
  "_060601_",
  "_060602_",
  "_060603_",
  "_060604_",
  "_060605_",
  "_060606_",
  "_060607_",
  "_060608_",
  "_060609_",
  "_060610_",
  "_060611_",
  "_060612_",
  "_060613_",
  "_060614_",
  "_060615_",
  "_060616_",
  "_060617_",
  "_060618_",
  "_060619_",
  "_060620_",
  "_060621_",
  "_060622_",
  "_060623_",
  "_060624_",
  "_060625_",
  "_060626_",
  "_060627_",
  "_060628_",
  "_060629_",
  "_060630_",
  "_060631_",
  "_060632_",
  "_060633_",
  "_060634_",
  "_060635_",
  "_060636_",
  "_060637_",
  "_060638_",
  "_060639_",
  "_060640_",
  "_060641_",
  "_060642_",
  "_060643_",
  "_060644_",
  "_060645_",
  "_060646_",
  "_060647_",
  "_060648_",
  "_060649_",
  "_060650_",
  "_060651_",
  "_060652_",
  "_060653_",
  "_060654_",
  "_060655_",
  "_060656_",
  "_060657_",
  "_060658_",
  "_060659_",
  "_060660_",
  "_060661_",
  "_063357_",
  "_063358_",
  "_063359_",
  "_063360_",
  "_063361_",
  "_063365_",
  "_063388_",
  "_063389_",
  "_068558_",
  "_069006_",
  "_069008_",
  "_069009_",
  "_069010_",
  "_069044_",
  "_069509_",
  "_069551_",
  "_069599_",
  "_069660_",
  "eco12_1",
  "eco12_14",
  "eco12_15",
  "eco12_16",
  "eco12_18",
  "eco12_19",
  "eco12_20",
  "eco12_21",
  "eco12_22",
  "eco12_23",
  "eco12_24",
  "eco12_25",
  "eco12_26",
  "eco12_27",
  "eco12_28",
  "eco12_29",
  "eco12_3",
  "eco12_30",
  "eco12_31",
  "eco12_32",
  "eco12_33",
  "eco12_34",
  "eco12_35",
  "eco12_36",
  "fanout28233",
  "fanout28641",
  "fanout28648",
  "hold29502",
  "hold33181",
  "hold33686",
  "hold33720",
  "hold33727",
  "hold33787",
  "hold33793",
  "hold33828",
  "hold33841",
  "hold35161",
  "hold35162",
  "hold35163",
  "hold35164",
  "hold35165",
  "hold35166",
  "hold35167",
  "hold35168",
  "hold35169",
  "rebuffer10506",
  "rebuffer10507",
  "rebuffer10508",
  "rebuffer10510",
  "rebuffer10511",
  "rebuffer10512",
  "rebuffer10513",
  "rebuffer10514",
  "rebuffer10515",
  "rebuffer10516",
  "rebuffer10517",
  "rebuffer10518",
  "rebuffer10519",
  "rebuffer10520",
  "rebuffer10521",
  "rebuffer10522",
  "rebuffer10526",
  "rebuffer10527",
  "rebuffer10528",
  "rebuffer10529",
  "rebuffer10531",
  "rebuffer10532",
  "rebuffer10533",
  "rebuffer10537",
  "rebuffer10541",
  "rebuffer11062",
  "rebuffer12104",
  "rebuffer12105",
  "rebuffer12106",
  "rebuffer14352",
  "rebuffer15353",
  "rebuffer15383",
  "rebuffer15384",
  "rebuffer15385",
  "rebuffer15386",
  "rebuffer15387",
  "rebuffer4245",
  "rebuffer5283",
  "rebuffer7664",
  "remap20633",
  "remap20634",
  "remap20635",
  "remap20636",
  "u_rx_policy.block_hold$_DFFE_PN0P_",
  "u_rx_reply.held\\[0\\]$_DFFE_PN0P_",
  "u_rx_reply.held\\[1\\]$_DFFE_PN0P_",
  "u_sess.block_waits\\[0\\]$_DFFE_PN0P_",
  "u_sess.block_waits\\[1\\]$_DFFE_PN0P_",
  "u_sess.s1_waited$_DFF_PN0_",
  "u_sess.s2_waited$_DFF_PN0_",
  "u_sess.s3_waited$_DFF_PN0_",
  "u_sess.s4_waited$_DFF_PN0_",
  "u_tx_policy.block_hold$_DFFE_PN0P_",
  "u_tx_reply.held\\[0\\]$_DFFE_PN0P_",
  "u_tx_reply.held\\[1\\]$_DFFE_PN0P_",
]
reason = "the start's gates that the ECO replaces, in front of the changed registers and macro inputs of the session store, both policy units and both reply builders, and the twelve registers that it adds, new sinks of the clock tree (build/inspect/eco_change.rpt lists them)"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition is tested where it stands, so the bench's top level brings the hold buffers' macro.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "on"
sdc = ["constraints/inspect/on.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/inspect/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/inspect/mbist.sdc"]

# PORT BUDGETS
# Every port of the partition is registered on both sides of its edge, so each level takes half of the
# 8 ns cycle, counted from the mean clock arrival as at the top level's ports.
[[timing.port]]
name = ["*"]
modes = ["on", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement"

# DECKS
# The kit's extra rules take over an hour on one core at this size. They passed on the layout of commit
# 044de9e (runs/closure.rst); runs take the main rules, as the release bar does for over 10,000 cells.
[decks]
extra_rules = false

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's port list carries test_mode, but its reset bypass and clock gate sit at the top level, so nothing inside reads it"

# POWER
# The partition is fed over its Metal5 supply pins, where the top level's TopMetal1 straps and trunks cross
# it, and its activity is that of the top level's peak workload.
[power]
mode = "on"
workload = "+test=workload"

# MORE BENCH RUNS
# The design's bench holds the twelve runs allowed. These runs add the memory fault hooks, which reach the
# macros' models and so stay out of the design's own bench.
[[extra_bench]]
top = "enforcer_tb"
files = ["rtl/common/sram_2p_512x32.sv", "rtl/enforcer/axil_regs.sv", "rtl/enforcer/egress_merge.sv",
  "rtl/enforcer/enforcer.sv", "rtl/enforcer/hold_buf.sv", "rtl/enforcer/iso_clamp.sv", "rtl/enforcer/mbist_aon.sv",
  "rtl/enforcer/pwr_ctrl.sv", "rtl/enforcer/stream_in.sv", "tb/frame_pkg.sv", "tb/frame_builder.sv",
  "tb/tcp_endpoint.sv", "tb/enforcer_model.sv", "tb/stream_source.sv", "tb/tag_source.sv", "tb/ingress_monitor.sv",
  "tb/stream_sink.sv", "tb/axil_master.sv", "tb/power_driver.sv", "tb/sram_fault.sv", "tb/enforcer_tb.sv"]
plusargs = ["+test=mbist_faults", "+test=mbist_faults_off"]
