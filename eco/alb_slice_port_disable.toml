include = "signoff/alb_slice.limits.toml"
design = "designs/alb_slice_port_disable.json"

# The ECO's own layout, and the patched RTL's netlist, which equivalence compares
# the layout with
[files]
synth = "build/eco/port_disable/alb_slice/synth/alb_slice.v"
def = "build/eco/port_disable/alb_slice/final.def"
gds = "build/eco/port_disable/alb_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/alb_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/alb_slice/shift.sdc"]

# slice budgets: the top's port budgets plus about 60 ps for its port buffer and wire
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cong_in*"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cong_out*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# chain outputs in functional mode, budgeted as the decisions
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.510]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# synchronous core reset from the top's reset register
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

# the top's counter macros, which the slice's bench (the top's) simulates
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/port_disable/src/rtl/models/fakeram_256x64.sv"]
lib = { slow = "build/lib/fakeram_256x64.lib", typical = "build/lib/fakeram_256x64.lib", fast = "build/lib/fakeram_256x64.lib" }

# Header bits that the interface ignores: the destination's bits [11:9], since
# the path group is bits [8:0], and the reserved bits [95:74] of each pipe
[[allow]]
what = "unread_input"
names = ["hdr_data[9]", "hdr_data[10]", "hdr_data[11]", "hdr_data[74]", "hdr_data[75]",
  "hdr_data[76]", "hdr_data[77]", "hdr_data[78]", "hdr_data[79]", "hdr_data[80]",
  "hdr_data[81]", "hdr_data[82]", "hdr_data[83]", "hdr_data[84]", "hdr_data[85]",
  "hdr_data[86]", "hdr_data[87]", "hdr_data[88]", "hdr_data[89]", "hdr_data[90]",
  "hdr_data[91]", "hdr_data[92]", "hdr_data[93]", "hdr_data[94]", "hdr_data[95]",
  "hdr_data[105]", "hdr_data[106]", "hdr_data[107]", "hdr_data[170]", "hdr_data[171]",
  "hdr_data[172]", "hdr_data[173]", "hdr_data[174]", "hdr_data[175]", "hdr_data[176]",
  "hdr_data[177]", "hdr_data[178]", "hdr_data[179]", "hdr_data[180]", "hdr_data[181]",
  "hdr_data[182]", "hdr_data[183]", "hdr_data[184]", "hdr_data[185]", "hdr_data[186]",
  "hdr_data[187]", "hdr_data[188]", "hdr_data[189]", "hdr_data[190]", "hdr_data[191]"]
reason = "the header format leaves destination bits [11:9] and bits [95:74] unused"

# The top sends every broadcast with the pipe bit of cfg_addr at 0, so a fault in
# pipe 0's broadcast term shows only at the slice's own bus. This bench drives
# the bus directly, with broadcasts of either pipe bit.
[[extra_bench]]
top = "alb_slice_tb"
files = ["build/eco/port_disable/src/tb/alb_slice_tb.sv"]
plusargs = ["+seed=1"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# The power virus is the sustained window of the bench's virus run alone: over
# the whole run, whose 65,536-cycle initialization wait is mostly idle, the
# slice drew 27.5 mW, and 62.3 mW in the window.
[power]
from_ns = "virus_window_start_ns"
to_ns = "virus_window_end_ns"

# Release 1.2's routed slice is the start. Its pins, their order, the outline
# and every placed cell stay, but for the cells that the ECO removes, which
# are copied from removed_cells.txt in the ECO's layout folder after a run.
[frozen]
start = "build/alb_slice/final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  "_31949_",
  "_31950_",
  "_31951_",
  "_31952_",
  "_31953_",
  "_31954_",
  "_31955_",
  "_31956_",
  "_31957_",
  "_31958_",
  "_31959_",
  "_31960_",
  "_31961_",
  "_31962_",
  "_31963_",
  "_31964_",
  "_31965_",
  "_31966_",
  "_31967_",
  "_31968_",
  "_31969_",
  "_31970_",
  "_31971_",
  "_31972_",
  "_31973_",
  "_31974_",
  "_31975_",
  "_31976_",
  "_31977_",
  "_31978_",
  "_31979_",
  "_31980_",
  "_31981_",
  "_31982_",
  "_31983_",
  "_31984_",
  "_31985_",
  "_31986_",
  "_31987_",
  "_31988_",
  "_31989_",
  "_31990_",
  "_31991_",
  "_31992_",
  "_31993_",
  "_31994_",
  "_31995_",
  "_31996_",
  "_31997_",
  "_31998_",
  "_31999_",
  "_32000_",
  "_32001_",
  "_32002_",
  "_32003_",
  "_32004_",
  "_32005_",
  "_32006_",
  "_32007_",
  "_32008_",
  "_32009_",
  "_32010_",
  "_32011_",
  "_32012_",
  "_32013_",
  "_32014_",
  "_32015_",
  "_32016_",
  "_32017_",
  "_32018_",
  "_32019_",
  "_32020_",
  "_32021_",
  "_32022_",
  "_32023_",
  "_32747_",
  "_32748_",
  "_32749_",
  "_32750_",
  "_32751_",
  "_32752_",
  "_32753_",
  "_32754_",
  "_32755_",
  "_32756_",
  "_32757_",
  "_32758_",
  "_32759_",
  "_32760_",
  "_32761_",
  "_32762_",
  "_32763_",
  "_32764_",
  "_32765_",
  "_32766_",
  "_32767_",
  "_32768_",
  "_32769_",
  "_32770_",
  "_32771_",
  "_32772_",
  "_32773_",
  "_32774_",
  "_32775_",
  "_32776_",
  "_32777_",
  "_32778_",
  "_32779_",
  "_32780_",
  "_32781_",
  "_32782_",
  "_32783_",
  "_32784_",
  "_32785_",
  "_32786_",
  "_32787_",
  "_32788_",
  "_32789_",
  "_32790_",
  "_32791_",
  "_32792_",
  "_32793_",
  "_32794_",
  "_32795_",
  "_32796_",
  "_32797_",
  "_32798_",
  "_32799_",
  "_32800_",
  "_32801_",
  "_32802_",
  "_32803_",
  "_32804_",
  "_32805_",
  "_32806_",
  "_32807_",
  "_32808_",
  "_32809_",
  "_32810_",
  "_32811_",
  "_32812_",
  "_32813_",
  "_32814_",
  "_32815_",
  "_32816_",
  "_32817_",
  "_32818_",
  "_32819_",
  "_32820_",
  "_32821_",
  "_33631_",
  "_33635_",
  "_33636_",
  "_33640_",
  "_33641_",
  "_33642_",
  "_33643_",
  "_33644_",
  "_33647_",
  "_33648_",
  "_33649_",
  "_33651_",
  "_33652_",
  "_33653_",
  "_33654_",
  "_33655_",
  "_33656_",
  "_33657_",
  "_33658_",
  "_33659_",
  "_33660_",
  "_33661_",
  "_33662_",
  "_33663_",
  "_33665_",
  "_33666_",
  "_33667_",
  "_33668_",
  "_33669_",
  "_33670_",
  "_33671_",
  "_33672_",
  "_33673_",
  "_33674_",
  "_33675_",
  "_33676_",
  "_33677_",
  "_33678_",
  "_33679_",
  "_33680_",
  "_33681_",
  "_33682_",
  "_33683_",
  "_33684_",
  "_33685_",
  "_33686_",
  "_33687_",
  "_33688_",
  "_33691_",
  "_33692_",
  "_33693_",
  "_33694_",
  "_33695_",
  "_33698_",
  "_33700_",
  "_33701_",
  "_33702_",
  "_33703_",
  "_33704_",
  "_33705_",
  "_33706_",
  "_33708_",
  "_33710_",
  "_33711_",
  "_33715_",
  "_33716_",
  "_33717_",
  "_33719_",
  "_33721_",
  "_33722_",
  "_33725_",
  "_33726_",
  "_33727_",
  "_33728_",
  "_33729_",
  "_33730_",
  "_33731_",
  "_33732_",
  "_33733_",
  "_33734_",
  "_33735_",
  "_33736_",
  "_33737_",
  "_33738_",
  "_33739_",
  "_33740_",
  "_33741_",
  "_33742_",
  "_33743_",
  "_33744_",
  "_33745_",
  "_33746_",
  "_33747_",
  "_33748_",
  "_33749_",
  "_33750_",
  "_33751_",
  "_33752_",
  "_33753_",
  "_33754_",
  "_33755_",
  "_33756_",
  "_33757_",
  "_33758_",
  "_33759_",
  "_33760_",
  "_33761_",
  "_33762_",
  "_33763_",
  "_33764_",
  "_33765_",
  "_33766_",
  "_33767_",
  "_33768_",
  "_33769_",
  "_33770_",
  "_33771_",
  "_33772_",
  "_33773_",
  "_33774_",
  "_33775_",
  "_33776_",
  "_33777_",
  "_33778_",
  "_33781_",
  "_33782_",
  "_33783_",
  "_33784_",
  "_33785_",
  "_33786_",
  "_33787_",
  "_33788_",
  "_33789_",
  "_33790_",
  "_33791_",
  "_33792_",
  "_33793_",
  "_33794_",
  "_33795_",
  "_33796_",
  "_33797_",
  "_33798_",
  "_33799_",
  "_33800_",
  "_33801_",
  "_33802_",
  "_33803_",
  "_33804_",
  "_33805_",
  "_33910_",
  "_33911_",
  "_33912_",
  "_33913_",
  "_33914_",
  "_33915_",
  "_33916_",
  "_33917_",
  "_33918_",
  "_33919_",
  "_33920_",
  "_33921_",
  "_33922_",
  "_33923_",
  "_33924_",
  "_33925_",
  "_33926_",
  "_33927_",
  "_33928_",
  "_33929_",
  "_33930_",
  "_33931_",
  "_33932_",
  "_33933_",
  "_33934_",
  "_33935_",
  "_33936_",
  "_33937_",
  "_33938_",
  "_33939_",
  "_33940_",
  "_33941_",
  "_33942_",
  "_33943_",
  "_33944_",
  "_33945_",
  "_33946_",
  "_33947_",
  "_33948_",
  "_33949_",
  "_33950_",
  "_33951_",
  "_33952_",
  "_33953_",
  "_33954_",
  "_33955_",
  "_33956_",
  "_33957_",
  "_33958_",
  "_33959_",
  "_33961_",
  "_33962_",
  "_33963_",
  "_33964_",
  "_33965_",
  "_33966_",
  "_33967_",
  "_33968_",
  "_33969_",
  "_33970_",
  "_33971_",
  "_33972_",
  "_33973_",
  "_33974_",
  "_33975_",
  "_33976_",
  "_33977_",
  "_33978_",
  "_33979_",
  "_33980_",
  "_33981_",
  "_33982_",
  "_33983_",
  "_33984_",
  "_33985_",
  "_33986_",
  "_33987_",
  "_33988_",
  "_33989_",
  "_33990_",
  "_33991_",
  "_33992_",
  "_33993_",
  "_33994_",
  "_33997_",
  "_34000_",
  "_34001_",
  "_34004_",
  "_34007_",
  "_34008_",
  "_34009_",
  "_34012_",
  "_34015_",
  "_34016_",
  "_34019_",
  "_34021_",
  "_34022_",
  "_34023_",
  "_34024_",
  "_34025_",
  "_34026_",
  "_34027_",
  "_34028_",
  "_34029_",
  "_34030_",
  "_34031_",
  "_34032_",
  "_34033_",
  "_34034_",
  "_34035_",
  "_34036_",
  "_34037_",
  "_34038_",
  "_34039_",
  "_34040_",
  "_34041_",
  "_34042_",
  "_34043_",
  "_34044_",
  "_34045_",
  "_34046_",
  "_34047_",
  "_34048_",
  "_34049_",
  "_34050_",
  "_34051_",
  "_34052_",
  "_34053_",
  "_34054_",
  "_34055_",
  "_34056_",
  "_34057_",
  "_34058_",
  "_34059_",
  "_34060_",
  "_34061_",
  "_34062_",
  "_34063_",
  "_34064_",
  "_34065_",
  "_34066_",
  "_34067_",
  "_34068_",
  "_34069_",
  "_34070_",
  "_34071_",
  "_34072_",
  "_34073_",
  "_34074_",
  "_34075_",
  "_34076_",
  "_34077_",
  "_34078_",
  "_34079_",
  "_34080_",
  "_34081_",
  "_34082_",
  "_34083_",
  "_34084_",
  "_34085_",
  "_34086_",
  "_34087_",
  "_34088_",
  "_34089_",
  "_34090_",
  "_34091_",
  "_34092_",
  "_34093_",
  "_34094_",
  "_34095_",
  "_34096_",
  "_34097_",
  "_34098_",
  "_34099_",
  "_34100_",
  "_34101_",
  "_34102_",
  "_34103_",
  "_34104_",
  "_34105_",
  "_34106_",
  "_34107_",
  "_34108_",
  "_34109_",
  "_34110_",
  "_34111_",
  "_34112_",
  "_34113_",
  "_34114_",
  "_34115_",
  "_34116_",
  "_34117_",
  "_34118_",
  "_34119_",
  "_34120_",
  "_34121_",
  "_34122_",
  "_34123_",
  "_46170_",
  "_46175_",
  "_46218_",
  "_46219_",
  "_46224_",
  "_46247_",
  "_46290_",
  "_46291_",
  "_46296_",
  "_46407_",
  "_46408_",
  "_46409_",
  "_46410_",
  "_46411_",
  "_46412_",
  "_46421_",
  "_46422_",
  "_46423_",
  "_46424_",
  "_46425_",
  "_46426_",
  "_46428_",
  "_46429_",
  "_46430_",
  "_46431_",
  "_46432_",
  "_46433_",
  "_46435_",
  "_46436_",
  "_46437_",
  "_46438_",
  "_46439_",
  "_46440_",
  "_46479_",
  "_46480_",
  "_46481_",
  "_46482_",
  "_46483_",
  "_46484_",
  "_46493_",
  "_46494_",
  "_46495_",
  "_46496_",
  "_46497_",
  "_46498_",
  "_46500_",
  "_46501_",
  "_46502_",
  "_46503_",
  "_46504_",
  "_46505_",
  "_46507_",
  "_46508_",
  "_46509_",
  "_46510_",
  "_46511_",
  "_46512_",
  "_46551_",
  "_46552_",
  "_46553_",
  "_46554_",
  "_46555_",
  "_46556_",
  "_46579_",
  "_46580_",
  "_46581_",
  "_46582_",
  "_46583_",
  "_46584_",
  "_46622_",
  "_46623_",
  "_46624_",
  "_46626_",
  "_46627_",
  "_46628_",
  "_46642_",
  "_46643_",
  "_46650_",
  "_46651_",
  "_46653_",
  "_46654_",
  "_46657_",
  "_46658_",
  "_46659_",
  "_46660_",
  "_46734_",
  "_46741_",
  "_46748_",
  "_46755_",
  "_46762_",
  "_46763_",
  "_46809_",
  "_46854_",
  "_46855_",
  "_46990_",
  "_46991_",
  "_46996_",
  "_47062_",
  "_47063_",
  "_47068_",
  "_47179_",
  "_47180_",
  "_47181_",
  "_47182_",
  "_47183_",
  "_47184_",
  "_47200_",
  "_47201_",
  "_47202_",
  "_47203_",
  "_47204_",
  "_47205_",
  "_47207_",
  "_47208_",
  "_47209_",
  "_47210_",
  "_47211_",
  "_47212_",
  "_47251_",
  "_47252_",
  "_47253_",
  "_47254_",
  "_47255_",
  "_47256_",
  "_47265_",
  "_47266_",
  "_47267_",
  "_47268_",
  "_47269_",
  "_47270_",
  "_47272_",
  "_47273_",
  "_47274_",
  "_47275_",
  "_47276_",
  "_47277_",
  "_47279_",
  "_47280_",
  "_47281_",
  "_47282_",
  "_47283_",
  "_47284_",
  "_47322_",
  "_47323_",
  "_47326_",
  "_47327_",
  "_47328_",
  "_47351_",
  "_47352_",
  "_47353_",
  "_47354_",
  "_47355_",
  "_47356_",
  "_47394_",
  "_47395_",
  "_47396_",
  "_47397_",
  "_47398_",
  "_47399_",
  "_47400_",
  "_47401_",
  "_47410_",
  "_47412_",
  "_47413_",
  "_47415_",
  "_47416_",
  "_47418_",
  "_47420_",
  "_47421_",
  "_47423_",
  "_47424_",
  "_47426_",
  "_47427_",
  "_47431_",
  "_47432_",
  "_48126_",
  "_48127_",
  "_48128_",
  "_48129_",
  "_48130_",
  "_48133_",
  "_48134_",
  "_48135_",
  "_48136_",
  "_48137_",
  "g_pipe[0].u_pipe.p5_fallback_index[0]$_DFF_P_",
  "g_pipe[0].u_pipe.p5_fallback_index[1]$_DFF_P_",
  "g_pipe[0].u_pipe.p5_fallback_index[2]$_DFF_P_",
  "g_pipe[0].u_pipe.p5_fallback_index[3]$_DFF_P_",
  "g_pipe[1].u_pipe.p5_fallback_index[0]$_DFF_P_",
  "g_pipe[1].u_pipe.p5_fallback_index[1]$_DFF_P_",
  "g_pipe[1].u_pipe.p5_fallback_index[2]$_DFF_P_",
  "g_pipe[1].u_pipe.p5_fallback_index[3]$_DFF_P_",
  "rebuffer1883",
  "rebuffer2048",
  "rebuffer2054",
  "rebuffer2055",
  "rebuffer2059",
  "rebuffer2095",
  "rebuffer2131",
  "rebuffer2365",
  "rebuffer2381",
  "rebuffer2382",
  "rebuffer2383",
  "rebuffer4823",
  "rebuffer4826",
  "rebuffer5084",
  "rebuffer7403",
  "remap7835",
  "remap7836"]
reason = "the port-disable ECO removes the release's cells that fed only the replaced cones, and the fill and decap cells that made room for the new ones"

[[goal]]
figure = "cells_moved"
max = 0
