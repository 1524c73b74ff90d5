include = ["signoff/maracas_alb.limits.toml", "signoff/maracas_alb.power.toml"]
design = "designs/maracas_alb_port_disable.json"

# The ECO's top reads the slice's ECO views.
[vars]
build = "build"
eco = "build/eco/port_disable"
slice_views = "build/eco/port_disable/alb_slice/views"

# The ECO's own layout, and the patched RTL's netlist, which equivalence compares
# the layout with
[files]
synth = "$eco/maracas_alb/synth/maracas_alb.v"
def = "$eco/maracas_alb/final.def"
gds = "$eco/maracas_alb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/maracas_alb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maracas_alb/shift.sdc"]

# chain outputs in functional mode, budgeted as the decisions
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# the hardened slice, from its own flow
[[macro]]
name = "alb_slice"
lef = "$slice_views/alb_slice.lef"
gds = "$eco/alb_slice/final.gds"
report = "build/signoff/alb_slice_port_disable/report.json"
lib = { slow = "$slice_views/alb_slice_slow.lib", typical = "$slice_views/alb_slice_typical.lib", fast = "$slice_views/alb_slice_fast.lib" }

# The SRAMs' views are run-time copies of the kit's with the internal power
# scaled to the specification's (make sram-libs); their timing is the kit's.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/port_disable/src/rtl/models/fakeram_256x128.sv"]
lib = { slow = "build/lib/fakeram_256x128.lib", typical = "build/lib/fakeram_256x128.lib", fast = "build/lib/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/port_disable/src/rtl/models/fakeregfile_128x64.sv"]
lib = { slow = "build/lib/fakeregfile_128x64.lib", typical = "build/lib/fakeregfile_128x64.lib", fast = "build/lib/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/port_disable/src/rtl/models/fakeram_256x64.sv"]
lib = { slow = "build/lib/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "build/lib/fakeram_256x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous core reset pin, synchronized by two flops before use"

# AHB to core handshake: a request toggle from hclk and an acknowledge toggle
# back from clk, each through two flops; the request's fields and the response
# are held from the toggle until its acknowledge returns
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_registers.acknowledge_toggle", "u_reset.core_busy"]
reason = "request and acknowledge toggles of the register handshake, and the core's busy flag, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_rst_n"]
reason = "the core reset, read on hclk only through the slave's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_address"]
to = ["u_registers.write_q", "u_registers.wdata_q", "u_registers.address_q"]
reason = "request fields held on hclk from the request toggle until the acknowledge returns, captured on clk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_error", "u_registers.response_rdata"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.state", "u_ahb.u_read_gate.u_cell.ENA", "u_ahb.ahb_hrdata"]
reason = "response held on clk from the acknowledge toggle, read on hclk once the synchronized acknowledge has changed"

[[crossing]]
scheme = "other"
from = ["u_ahb.ahb_hrdata"]
to = ["scan_out"]
reason = "the last flop of the hclk scan chain, a bit of the read data register that the stitching by location picks, drives scan_out[19], which carries no data in functional mode"

# AHB transfer type: NONSEQ and SEQ are served alike, so only htrans[1] is read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave accepts every active transfer (htrans[1] set) alike, NONSEQ or SEQ"

# The power virus is the sustained window of the bench's virus run alone, as
# at the slice; the bump feed points of the same table are in the included
# power file.
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# Release 1.2's routed top is the start. Its pins, their order, the outline, the
# slices' and SRAMs' places and every placed cell stay, but for the cells that
# the ECO removes, which are copied from removed_cells.txt in the ECO's
# layout folder after a run.
[frozen]
start = "$build/maracas_alb/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_23765_",
  "_23766_",
  "_23888_",
  "_23889_",
  "_23890_",
  "_23892_",
  "_23893_",
  "_23894_",
  "_23895_",
  "_23896_",
  "_23897_",
  "_23898_",
  "_23900_",
  "_23901_",
  "_23903_",
  "_23939_",
  "_23940_",
  "_23941_",
  "_23943_",
  "_23944_",
  "_23945_",
  "_23946_",
  "_23947_",
  "_23948_",
  "_23949_",
  "_23950_",
  "_23951_",
  "_23988_",
  "_23989_",
  "_23990_",
  "_23992_",
  "_23993_",
  "_23994_",
  "_23995_",
  "_23996_",
  "_23997_",
  "_23998_",
  "_23999_",
  "_24000_",
  "_24001_",
  "_24027_",
  "_24032_",
  "_24033_",
  "_24034_",
  "_24035_",
  "_24036_",
  "_24037_",
  "_24038_",
  "_24039_",
  "_24040_",
  "_24041_",
  "_24042_",
  "_24043_",
  "_24044_",
  "_24075_",
  "_24076_",
  "_24077_",
  "_24079_",
  "_24080_",
  "_24081_",
  "_24082_",
  "_24083_",
  "_24084_",
  "_24085_",
  "_24086_",
  "_24087_",
  "_24120_",
  "_24121_",
  "_24122_",
  "_24123_",
  "_24124_",
  "_24125_",
  "_24126_",
  "_24127_",
  "_24128_",
  "_24129_",
  "_24130_",
  "_24131_",
  "_24132_",
  "_24133_",
  "_24164_",
  "_24165_",
  "_24166_",
  "_24168_",
  "_24169_",
  "_24170_",
  "_24171_",
  "_24172_",
  "_24173_",
  "_24174_",
  "_24175_",
  "_24176_",
  "_24201_",
  "_24206_",
  "_24207_",
  "_24208_",
  "_24210_",
  "_24211_",
  "_24212_",
  "_24213_",
  "_24214_",
  "_24215_",
  "_24216_",
  "_24217_",
  "_24218_",
  "_24249_",
  "_24250_",
  "_24251_",
  "_24253_",
  "_24254_",
  "_24255_",
  "_24256_",
  "_24257_",
  "_24258_",
  "_24259_",
  "_24260_",
  "_24261_",
  "_24291_",
  "_24292_",
  "_24293_",
  "_24294_",
  "_24295_",
  "_24296_",
  "_24297_",
  "_24298_",
  "_24299_",
  "_24300_",
  "_24301_",
  "_24302_",
  "_24303_",
  "_24333_",
  "_24334_",
  "_24335_",
  "_24337_",
  "_24338_",
  "_24339_",
  "_24340_",
  "_24341_",
  "_24342_",
  "_24343_",
  "_24344_",
  "_24345_",
  "_24376_",
  "_24377_",
  "_24378_",
  "_24380_",
  "_24381_",
  "_24382_",
  "_24383_",
  "_24384_",
  "_24385_",
  "_24386_",
  "_24387_",
  "_24388_",
  "_24419_",
  "_24420_",
  "_24421_",
  "_24423_",
  "_24424_",
  "_24425_",
  "_24426_",
  "_24427_",
  "_24428_",
  "_24429_",
  "_24430_",
  "_24431_",
  "_24462_",
  "_24463_",
  "_24464_",
  "_24465_",
  "_24466_",
  "_24467_",
  "_24468_",
  "_24469_",
  "_24470_",
  "_24471_",
  "_24472_",
  "_24473_",
  "_24474_",
  "_24505_",
  "_24506_",
  "_24507_",
  "_24509_",
  "_24510_",
  "_24511_",
  "_24512_",
  "_24513_",
  "_24514_",
  "_24515_",
  "_24516_",
  "_24517_",
  "_24543_",
  "_24548_",
  "_24549_",
  "_24550_",
  "_24552_",
  "_24553_",
  "_24554_",
  "_24555_",
  "_24556_",
  "_24557_",
  "_24558_",
  "_24559_",
  "_24560_",
  "_24591_",
  "_24592_",
  "_24593_",
  "_24594_",
  "_24595_",
  "_24596_",
  "_24597_",
  "_24598_",
  "_24599_",
  "_24600_",
  "_24601_",
  "_24602_",
  "_24603_",
  "_24634_",
  "_24635_",
  "_24636_",
  "_24637_",
  "_24638_",
  "_24639_",
  "_24640_",
  "_24641_",
  "_24642_",
  "_24643_",
  "_24644_",
  "_24645_",
  "_24646_",
  "_24677_",
  "_24678_",
  "_24679_",
  "_24681_",
  "_24682_",
  "_24683_",
  "_24684_",
  "_24685_",
  "_24686_",
  "_24687_",
  "_24688_",
  "_24689_",
  "_24720_",
  "_24721_",
  "_24722_",
  "_24723_",
  "_24724_",
  "_24725_",
  "_24726_",
  "_24727_",
  "_24728_",
  "_24729_",
  "_24730_",
  "_24731_",
  "_24732_",
  "_24763_",
  "_24764_",
  "_24765_",
  "_24766_",
  "_24767_",
  "_24768_",
  "_24769_",
  "_24770_",
  "_24771_",
  "_24772_",
  "_24773_",
  "_24774_",
  "_24775_",
  "_24806_",
  "_24807_",
  "_24808_",
  "_24809_",
  "_24810_",
  "_24811_",
  "_24812_",
  "_24813_",
  "_24814_",
  "_24815_",
  "_24816_",
  "_24817_",
  "_24818_",
  "_24849_",
  "_24850_",
  "_24851_",
  "_24853_",
  "_24854_",
  "_24855_",
  "_24856_",
  "_24857_",
  "_24858_",
  "_24859_",
  "_24860_",
  "_24861_",
  "_24892_",
  "_24893_",
  "_24894_",
  "_24896_",
  "_24897_",
  "_24898_",
  "_24899_",
  "_24900_",
  "_24901_",
  "_24902_",
  "_24903_",
  "_24904_",
  "_24935_",
  "_24936_",
  "_24937_",
  "_24939_",
  "_24940_",
  "_24941_",
  "_24942_",
  "_24943_",
  "_24944_",
  "_24945_",
  "_24946_",
  "_24947_",
  "_24978_",
  "_24979_",
  "_24980_",
  "_24982_",
  "_24983_",
  "_24984_",
  "_24985_",
  "_24986_",
  "_24987_",
  "_24988_",
  "_24989_",
  "_24990_",
  "_25022_",
  "_25023_",
  "_25024_",
  "_25026_",
  "_25027_",
  "_25028_",
  "_25029_",
  "_25030_",
  "_25031_",
  "_25032_",
  "_25033_",
  "_25034_",
  "_25065_",
  "_25066_",
  "_25067_",
  "_25069_",
  "_25070_",
  "_25071_",
  "_25072_",
  "_25073_",
  "_25074_",
  "_25075_",
  "_25076_",
  "_25077_",
  "_25108_",
  "_25109_",
  "_25110_",
  "_25112_",
  "_25113_",
  "_25114_",
  "_25115_",
  "_25116_",
  "_25117_",
  "_25118_",
  "_25119_",
  "_25120_",
  "_25150_",
  "_25151_",
  "_25152_",
  "_25154_",
  "_25155_",
  "_25156_",
  "_25157_",
  "_25158_",
  "_25159_",
  "_25160_",
  "_25161_",
  "_25162_",
  "_25193_",
  "_25194_",
  "_25195_",
  "_25197_",
  "_25198_",
  "_25199_",
  "_25200_",
  "_25201_",
  "_25202_",
  "_25203_",
  "_25204_",
  "_25205_",
  "_25231_",
  "_25236_",
  "_25237_",
  "_25238_",
  "_25240_",
  "_25241_",
  "_25242_",
  "_25243_",
  "_25244_",
  "_25245_",
  "_25246_",
  "_25247_",
  "_25248_",
  "_25279_",
  "_25280_",
  "_25281_",
  "_25283_",
  "_25284_",
  "_25285_",
  "_25286_",
  "_25287_",
  "_25288_",
  "_25289_",
  "_25290_",
  "_25291_",
  "_25322_",
  "_25323_",
  "_25324_",
  "_25326_",
  "_25327_",
  "_25328_",
  "_25329_",
  "_25330_",
  "_25331_",
  "_25332_",
  "_25333_",
  "_25334_",
  "_25365_",
  "_25366_",
  "_25367_",
  "_25369_",
  "_25370_",
  "_25371_",
  "_25372_",
  "_25373_",
  "_25374_",
  "_25375_",
  "_25376_",
  "_25377_",
  "_25408_",
  "_25409_",
  "_25410_",
  "_25412_",
  "_25413_",
  "_25414_",
  "_25415_",
  "_25416_",
  "_25417_",
  "_25418_",
  "_25419_",
  "_25420_",
  "_25446_",
  "_25451_",
  "_25452_",
  "_25453_",
  "_25455_",
  "_25456_",
  "_25457_",
  "_25458_",
  "_25459_",
  "_25460_",
  "_25461_",
  "_25462_",
  "_25463_",
  "_25494_",
  "_25495_",
  "_25496_",
  "_25498_",
  "_25499_",
  "_25500_",
  "_25501_",
  "_25502_",
  "_25503_",
  "_25504_",
  "_25505_",
  "_25506_",
  "_25536_",
  "_25537_",
  "_25538_",
  "_25539_",
  "_25541_",
  "_25542_",
  "_25543_",
  "_25544_",
  "_25545_",
  "_25546_",
  "_25547_",
  "_25548_",
  "_25549_",
  "_25580_",
  "_25581_",
  "_25582_",
  "_25583_",
  "_25584_",
  "_25585_",
  "_25586_",
  "_25587_",
  "_25588_",
  "_25589_",
  "_25590_",
  "_25591_",
  "_25592_",
  "_25622_",
  "_25623_",
  "_25624_",
  "_25625_",
  "_25626_",
  "_25627_",
  "_25628_",
  "_25629_",
  "_25630_",
  "_25631_",
  "_25632_",
  "_25633_",
  "_25634_",
  "_25664_",
  "_25665_",
  "_25666_",
  "_25667_",
  "_25668_",
  "_25669_",
  "_25670_",
  "_25671_",
  "_25672_",
  "_25673_",
  "_25674_",
  "_25675_",
  "_25676_",
  "_25707_",
  "_25708_",
  "_25709_",
  "_25711_",
  "_25712_",
  "_25713_",
  "_25714_",
  "_25715_",
  "_25716_",
  "_25717_",
  "_25718_",
  "_25719_",
  "_25749_",
  "_25750_",
  "_25751_",
  "_25753_",
  "_25754_",
  "_25755_",
  "_25756_",
  "_25757_",
  "_25758_",
  "_25759_",
  "_25760_",
  "_25761_",
  "_25792_",
  "_25793_",
  "_25794_",
  "_25795_",
  "_25796_",
  "_25797_",
  "_25798_",
  "_25799_",
  "_25800_",
  "_25801_",
  "_25802_",
  "_25803_",
  "_25804_",
  "_25830_",
  "_25835_",
  "_25836_",
  "_25837_",
  "_25839_",
  "_25840_",
  "_25841_",
  "_25842_",
  "_25843_",
  "_25844_",
  "_25845_",
  "_25846_",
  "_25847_",
  "_25878_",
  "_25879_",
  "_25880_",
  "_25882_",
  "_25883_",
  "_25884_",
  "_25885_",
  "_25886_",
  "_25887_",
  "_25888_",
  "_25889_",
  "_25890_",
  "_25920_",
  "_25921_",
  "_25922_",
  "_25924_",
  "_25925_",
  "_25926_",
  "_25927_",
  "_25928_",
  "_25929_",
  "_25930_",
  "_25931_",
  "_25932_",
  "_25963_",
  "_25964_",
  "_25965_",
  "_25966_",
  "_25967_",
  "_25968_",
  "_25969_",
  "_25970_",
  "_25971_",
  "_25972_",
  "_25973_",
  "_25974_",
  "_25975_",
  "_26006_",
  "_26007_",
  "_26008_",
  "_26010_",
  "_26011_",
  "_26012_",
  "_26013_",
  "_26014_",
  "_26015_",
  "_26016_",
  "_26017_",
  "_26018_",
  "_26043_",
  "_26048_",
  "_26049_",
  "_26050_",
  "_26052_",
  "_26053_",
  "_26054_",
  "_26055_",
  "_26056_",
  "_26057_",
  "_26058_",
  "_26059_",
  "_26060_",
  "_26091_",
  "_26092_",
  "_26093_",
  "_26095_",
  "_26096_",
  "_26097_",
  "_26098_",
  "_26099_",
  "_26100_",
  "_26101_",
  "_26102_",
  "_26103_",
  "_26134_",
  "_26135_",
  "_26136_",
  "_26138_",
  "_26139_",
  "_26140_",
  "_26141_",
  "_26142_",
  "_26143_",
  "_26144_",
  "_26145_",
  "_26146_",
  "_26177_",
  "_26178_",
  "_26179_",
  "_26181_",
  "_26182_",
  "_26183_",
  "_26184_",
  "_26185_",
  "_26186_",
  "_26187_",
  "_26188_",
  "_26189_",
  "_26220_",
  "_26221_",
  "_26222_",
  "_26223_",
  "_26224_",
  "_26225_",
  "_26226_",
  "_26227_",
  "_26228_",
  "_26229_",
  "_26230_",
  "_26231_",
  "_26232_",
  "_26262_",
  "_26263_",
  "_26264_",
  "_26266_",
  "_26267_",
  "_26268_",
  "_26269_",
  "_26270_",
  "_26271_",
  "_26272_",
  "_26273_",
  "_26274_",
  "_26305_",
  "_26306_",
  "_26307_",
  "_26309_",
  "_26310_",
  "_26311_",
  "_26312_",
  "_26313_",
  "_26314_",
  "_26315_",
  "_26316_",
  "_26317_",
  "_26348_",
  "_26349_",
  "_26350_",
  "_26352_",
  "_26353_",
  "_26354_",
  "_26355_",
  "_26356_",
  "_26357_",
  "_26358_",
  "_26359_",
  "_26360_",
  "_26391_",
  "_26392_",
  "_26393_",
  "_26395_",
  "_26396_",
  "_26397_",
  "_26398_",
  "_26399_",
  "_26400_",
  "_26401_",
  "_26402_",
  "_26403_",
  "_26434_",
  "_26435_",
  "_26436_",
  "_26438_",
  "_26439_",
  "_26440_",
  "_26441_",
  "_26442_",
  "_26443_",
  "_26444_",
  "_26445_",
  "_26446_",
  "_26477_",
  "_26478_",
  "_26479_",
  "_26480_",
  "_26481_",
  "_26482_",
  "_26483_",
  "_26484_",
  "_26485_",
  "_26486_",
  "_26487_",
  "_26488_",
  "_26489_",
  "_26520_",
  "_26521_",
  "_26522_",
  "_26524_",
  "_26525_",
  "_26526_",
  "_26527_",
  "_26528_",
  "_26529_",
  "_26530_",
  "_26531_",
  "_26532_",
  "_26563_",
  "_26564_",
  "_26565_",
  "_26568_",
  "_26569_",
  "_26570_",
  "_26571_",
  "_26572_",
  "_26573_",
  "_26574_",
  "_26575_",
  "_26603_",
  "_26604_",
  "_26605_",
  "_26607_",
  "_26608_",
  "_26609_",
  "_26610_",
  "_26611_",
  "_26612_",
  "_26613_",
  "_26614_",
  "_26615_",
  "_38202_",
  "_38203_",
  "_38204_",
  "_38205_",
  "_38206_",
  "_38209_",
  "_38210_",
  "_38212_",
  "_38215_",
  "_38216_",
  "_38219_",
  "_38220_",
  "_38221_",
  "_38223_",
  "_38224_",
  "_38225_",
  "_38227_",
  "_38231_",
  "_38235_",
  "_38240_",
  "_38242_",
  "_38243_",
  "_38244_",
  "_38246_",
  "_38247_",
  "_38248_",
  "_38249_",
  "_38250_",
  "_38251_",
  "_38252_",
  "_38253_",
  "_38254_",
  "_38256_",
  "_38257_",
  "_38258_",
  "_38260_",
  "_38261_",
  "_38262_",
  "_38263_",
  "_38264_",
  "_38265_",
  "_38266_",
  "_38270_",
  "_38274_",
  "_38278_",
  "_38280_",
  "_38281_",
  "_38282_",
  "_38286_",
  "_38287_",
  "_38288_",
  "_38289_",
  "_38290_",
  "_38291_",
  "_38292_",
  "_38294_",
  "_38295_",
  "_38296_",
  "_38298_",
  "_38299_",
  "_38300_",
  "_38301_",
  "_38302_",
  "_38303_",
  "_38304_",
  "_38305_",
  "_38306_",
  "_38307_",
  "_38308_",
  "_38309_",
  "_38310_",
  "_38311_",
  "_38312_",
  "_38313_",
  "_38314_",
  "_38315_",
  "_38316_",
  "_38317_",
  "_38319_",
  "_38320_",
  "_38321_",
  "_38322_",
  "_38323_",
  "_38325_",
  "_38326_",
  "_38327_",
  "_38329_",
  "_38330_",
  "_38331_",
  "_38332_",
  "_38333_",
  "_38334_",
  "_38335_",
  "_38337_",
  "_38338_",
  "_38339_",
  "_38343_",
  "_38345_",
  "_38346_",
  "_38347_",
  "_38349_",
  "_38350_",
  "_38351_",
  "_38355_",
  "_38357_",
  "_38358_",
  "_38359_",
  "_38363_",
  "_38365_",
  "_38643_",
  "load_slew2346",
  "load_slew2347",
  "load_slew2348",
  "load_slew2349",
  "load_slew2350",
  "load_slew2351",
  "load_slew2352",
  "load_slew2353",
  "load_slew2354",
  "load_slew2355",
  "load_slew2356",
  "load_slew2357",
  "load_slew2358",
  "load_slew2359",
  "load_slew2360",
  "load_slew2361",
  "load_slew2362",
  "load_slew2363",
  "load_slew2364",
  "load_slew2365",
  "load_slew2366",
  "load_slew2367",
  "load_slew2368",
  "load_slew2369",
  "load_slew2370",
  "load_slew2371",
  "load_slew2373",
  "load_slew2374",
  "load_slew2375",
  "load_slew2376",
  "load_slew2377",
  "load_slew2378",
  "load_slew2379",
  "load_slew2380",
  "load_slew2381",
  "load_slew2382",
  "load_slew2383",
  "load_slew2384",
  "load_slew2385",
  "load_slew2386",
  "load_slew2387",
  "load_slew2388",
  "load_slew2389",
  "load_slew2390",
  "load_slew2391",
  "load_slew2392",
  "load_slew2405",
  "load_slew2406",
  "load_slew2407",
  "load_slew2408",
  "load_slew2409",
  "load_slew2410",
  "load_slew2411",
  "load_slew2412",
  "load_slew2413",
  "load_slew2414",
  "load_slew2415",
  "load_slew2416",
  "load_slew2417",
  "load_slew2418",
  "load_slew2419",
  "load_slew2420",
  "load_slew2421",
  "load_slew2430",
  "load_slew2431",
  "load_slew2432",
  "load_slew2434",
  "load_slew2435",
  "load_slew2436",
  "load_slew2437",
  "load_slew2438",
  "load_slew2439",
  "load_slew2440",
  "load_slew2441",
  "load_slew2442",
  "load_slew2443",
  "load_slew2444",
  "load_slew2445",
  "load_slew2446",
  "load_slew2447",
  "load_slew2458",
  "load_slew2459",
  "load_slew2460",
  "load_slew2461",
  "load_slew2462",
  "load_slew2463",
  "load_slew2464",
  "load_slew2465",
  "load_slew2466",
  "load_slew2470",
  "load_slew2471",
  "load_slew2472",
  "load_slew2473",
  "load_slew2474",
  "load_slew2476",
  "load_slew2477",
  "load_slew2478",
  "load_slew2609",
  "load_slew2663",
  "load_slew2664",
  "load_slew2665",
  "load_slew2670",
  "load_slew2671",
  "load_slew2685",
  "load_slew2686",
  "load_slew2687",
  "load_slew2696",
  "load_slew2707",
  "load_slew2727",
  "load_slew2731",
  "load_slew2738",
  "load_slew2782",
  "load_slew2910",
  "load_slew2912",
  "load_slew2913",
  "load_slew2918",
  "load_slew2921",
  "load_slew2922",
  "load_slew2923",
  "load_slew2924",
  "load_slew2925",
  "load_slew2926",
  "load_slew2930",
  "load_slew2972",
  "load_slew2973",
  "load_slew2980",
  "load_slew2996",
  "load_slew2997",
  "load_slew2998",
  "load_slew2999",
  "rebuffer1027",
  "rebuffer1028",
  "rebuffer1029",
  "rebuffer1030",
  "rebuffer1172",
  "rebuffer1173",
  "rebuffer1176",
  "rebuffer1177",
  "rebuffer1271",
  "rebuffer1272",
  "rebuffer1273",
  "rebuffer1309",
  "rebuffer1310",
  "rebuffer1311",
  "rebuffer1312",
  "rebuffer1313",
  "rebuffer1314",
  "rebuffer1315",
  "rebuffer1316",
  "rebuffer1317",
  "rebuffer167",
  "rebuffer170",
  "rebuffer171",
  "rebuffer172",
  "rebuffer173",
  "rebuffer174",
  "rebuffer175",
  "rebuffer176",
  "rebuffer178",
  "rebuffer179",
  "rebuffer180",
  "rebuffer181",
  "rebuffer182",
  "rebuffer183",
  "rebuffer184",
  "rebuffer185",
  "rebuffer187",
  "rebuffer188",
  "rebuffer189",
  "rebuffer190",
  "rebuffer191",
  "rebuffer192",
  "rebuffer193",
  "rebuffer194",
  "rebuffer195",
  "rebuffer196",
  "rebuffer197",
  "rebuffer198",
  "rebuffer199",
  "rebuffer200",
  "rebuffer201",
  "rebuffer202",
  "rebuffer203",
  "rebuffer206",
  "rebuffer207",
  "rebuffer208",
  "rebuffer209",
  "rebuffer210",
  "rebuffer211",
  "rebuffer213",
  "rebuffer216",
  "rebuffer241",
  "rebuffer242",
  "rebuffer243",
  "rebuffer245",
  "rebuffer247",
  "rebuffer249",
  "rebuffer250",
  "rebuffer251",
  "rebuffer252",
  "rebuffer253",
  "rebuffer254",
  "rebuffer255",
  "rebuffer257",
  "rebuffer258",
  "rebuffer259",
  "rebuffer260",
  "rebuffer261",
  "rebuffer262",
  "rebuffer264",
  "rebuffer265",
  "rebuffer268",
  "rebuffer269",
  "rebuffer270",
  "rebuffer272",
  "rebuffer273",
  "rebuffer274",
  "rebuffer275",
  "rebuffer276",
  "rebuffer277",
  "rebuffer278",
  "rebuffer279",
  "rebuffer280",
  "rebuffer281",
  "rebuffer283",
  "rebuffer284",
  "rebuffer286",
  "rebuffer288",
  "rebuffer290",
  "rebuffer291",
  "rebuffer293",
  "rebuffer295",
  "rebuffer296",
  "rebuffer298",
  "rebuffer299",
  "rebuffer339",
  "rebuffer342",
  "rebuffer343",
  "rebuffer344",
  "rebuffer345",
  "rebuffer4135",
  "rebuffer4136",
  "rebuffer4141",
  "rebuffer4142",
  "rebuffer4144",
  "rebuffer4145",
  "rebuffer4146",
  "rebuffer4147",
  "rebuffer4149",
  "rebuffer4151",
  "rebuffer4155",
  "rebuffer4157",
  "rebuffer4158",
  "rebuffer4159",
  "rebuffer4160",
  "rebuffer4161",
  "rebuffer4162",
  "rebuffer4164",
  "rebuffer4168",
  "rebuffer4170",
  "rebuffer4172",
  "rebuffer4175",
  "rebuffer4179",
  "rebuffer4180",
  "rebuffer4182",
  "rebuffer4185",
  "rebuffer4188",
  "rebuffer4191",
  "rebuffer4194",
  "rebuffer4198",
  "rebuffer4204",
  "rebuffer4208",
  "rebuffer4211",
  "rebuffer4212",
  "rebuffer429",
  "rebuffer4570",
  "rebuffer4800",
  "rebuffer4801",
  "rebuffer4802",
  "rebuffer4803",
  "rebuffer802",
  "rebuffer804",
  "rebuffer805",
  "rebuffer809",
  "rebuffer810",
  "rebuffer813",
  "rebuffer814",
  "rebuffer816",
  "rebuffer817",
  "rebuffer818",
  "rebuffer819",
  "rebuffer821",
  "rebuffer822",
  "rebuffer823",
  "rebuffer825",
  "rebuffer826",
  "rebuffer827",
  "rebuffer828",
  "rebuffer829",
  "rebuffer830",
  "rebuffer831",
  "rebuffer832",
  "rebuffer834",
  "rebuffer835",
  "rebuffer836",
  "rebuffer984",
  "remap364",
  "remap369",
  "remap371",
  "remap372",
  "remap373",
  "remap380",
  "remap381",
  "remap382",
  "remap383",
  "remap4598",
  "remap4599",
  "remap4600",
  "remap4601",
  "remap4602",
  "remap4603",
  "remap4604",
  "remap4605",
  "remap4609",
  "remap4610",
  "remap4611",
  "remap4612",
  "remap4613",
  "remap4614",
  "remap4615",
  "remap4616",
  "remap4617",
  "remap4618",
  "remap4627",
  "remap4629",
  "remap4634",
  "remap4637",
  "remap4638",
  "remap4639",
  "remap4641",
  "remap4642",
  "remap4643",
  "remap4644",
  "remap4647",
  "remap4648",
  "remap4649",
  "remap4650",
  "remap4651",
  "remap4652",
  "remap4653",
  "remap4654",
  "remap4655",
  "remap4656",
  "remap4657",
  "remap4658",
  "remap4659",
  "remap4660",
  "remap4661",
  "remap4662",
  "remap4663",
  "remap4664",
  "remap4665",
  "remap4666",
  "remap4669",
  "remap4670",
  "remap4671",
  "remap4672",
  "remap4673",
  "remap4674",
  "remap4675",
  "remap4676",
  "remap4677",
  "remap4678",
  "remap4679",
  "remap4680",
  "remap4681",
  "remap4682",
  "remap4683",
  "remap4684",
  "remap4685",
  "remap4686",
  "remap4687",
  "remap4688",
  "remap4689",
  "remap4690",
  "remap4691",
  "remap4692",
  "remap4693",
  "remap4694",
  "remap4695",
  "remap4696",
  "remap4697",
  "remap4698",
  "remap4699",
  "remap4700",
  "remap4701",
  "remap4702",
  "remap4703",
  "remap4704",
  "remap4705",
  "remap4706",
  "remap4707",
  "remap4708",
  "remap4709",
  "remap4710",
  "remap4711",
  "remap4712",
  "remap4713",
  "remap4714",
  "remap4880",
  "remap4881",
  "remap4882",
  "remap4883",
  "remap4884",
  "remap4885",
  "remap4886",
  "remap4887",
  "remap4888",
  "remap4889",
  "remap4890",
  "remap4891",
  "remap4892",
  "remap4893",
  "remap4894",
  "remap5092",
  "remap5093",
  "remap5125",
  "remap5126",
  "remap5140",
  "remap5141",
  "remap556",
  "remap566",
  "remap567",
  "remap568",
  "remap569",
  "remap570",
  "remap571",
  "remap572",
  "remap573",
  "remap574",
  "remap575",
  "remap576",
  "remap577",
  "remap578",
  "remap579",
  "remap580",
  "remap581",
  "remap583",
  "remap584",
  "remap585",
  "remap586",
  "remap587",
]
reason = "the port-disable ECO removes the release's cells that fed only the replaced cones, and the fill and decap cells that made room for the new ones"

[[goal]]
figure = "cells_moved"
max = 0
