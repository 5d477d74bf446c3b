include = ["signoff/ufp.limits.toml", "signoff/ufp_settings.toml"]
name = "ufp_eco1"
design = "build/ufp/eco1/src/design.json"

[files]
synth = "build/ufp/eco1/synth/ufp.v"
def = "build/ufp/eco1/8_final.def"
gds = "build/ufp/eco1/8_final.gds"

[frozen]
start = "build/ufp/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# the cells that the edit stage removed, as its summary report lists them (reports/7_edit_summary.rpt)
except = [
  "_30887_", "_30891_", "_30893_", "_30894_", "_30896_", "_30898_", "_30900_", "_30902_", "_30904_",
  "_30906_", "_30908_", "_30910_", "_30912_", "_30914_", "_30916_", "_30918_", "_30920_", "_30922_",
  "_30924_", "_30926_", "_30928_", "_30930_", "_30932_", "_30934_", "_30936_", "_30938_", "_30940_",
  "_30942_", "_30944_", "_30946_", "_30948_", "_30950_", "_30952_", "_30954_", "_30956_", "_30958_",
  "_30960_", "_30962_", "_30964_", "_30966_", "_30968_", "_30970_", "_30972_", "_30974_", "_30976_",
  "_30978_", "_30980_", "_30982_", "_30984_", "_30986_", "_30988_", "_30990_", "_30992_", "_30994_",
  "_30996_", "_30998_", "_31000_", "_31002_", "_31004_", "_31007_", "_31009_", "_31011_", "_31013_",
  "_31015_", "_31017_", "_31019_", "_31021_", "_31023_", "_31025_", "_31027_", "_31029_", "_31031_",
  "_31033_", "_31035_", "_31037_", "_31039_", "_31041_", "_31043_", "_31045_", "_31047_", "_31049_",
  "_31051_", "_31053_", "_31064_", "_31065_", "_31067_", "_31068_", "_31071_", "_31073_", "_31074_",
  "_31075_", "_31076_", "_31079_", "_31080_", "_31082_", "_31085_", "_31086_", "_31087_", "_31088_",
  "_31090_", "_31091_", "_31092_", "_31093_", "_31094_", "_31095_", "_31098_", "_31099_", "_31102_",
  "_31103_", "_31105_", "_31106_", "_31110_", "_31111_", "_31113_", "_31123_", "_31124_", "_31127_",
  "_31129_", "_31130_", "_31131_", "_31132_", "_31133_", "_31134_", "_31135_", "_31136_", "_31137_",
  "_31138_", "_31139_", "_31140_", "_31143_", "_31144_", "_31146_", "_31147_", "_31149_", "_31150_",
  "_31151_", "_31154_", "_31155_", "_31156_", "_31157_", "_31158_", "_31161_", "_31162_", "_31164_",
  "_31165_", "_31166_", "_31167_", "_31168_", "_31169_", "_31257_", "_31258_", "_31262_", "_31263_",
  "_31264_", "_31265_", "_31266_", "_31267_", "_31268_", "_31269_", "_31270_", "_31328_", "_31329_",
  "_31330_", "_31332_", "_31333_", "_31334_", "_31336_", "_31337_", "_31339_", "_31341_", "_31342_",
  "_31343_", "_31344_", "_31345_", "_31347_", "_31348_", "_31350_", "_31352_", "_31353_", "_31354_",
  "_31355_", "_31356_", "_31357_", "_31360_", "_31361_", "_31363_", "_31364_", "_31366_", "_31367_",
  "_31368_", "_31369_", "_31370_", "_31398_", "_31399_", "_31400_", "_31401_", "_31402_", "_31403_",
  "_31404_", "_31405_", "_31406_", "_31407_", "_31409_", "_31410_", "_31411_", "_31413_", "_31414_",
  "_31416_", "_31418_", "_31419_", "_31420_", "_31421_", "_31422_", "_31424_", "_31425_", "_31427_",
  "_31430_", "_31431_", "_31432_", "_31433_", "_31434_", "_31437_", "_31438_", "_31439_", "_31440_",
  "_31442_", "_31443_", "_31445_", "_31446_", "_31448_", "_31452_", "_31453_", "_31454_", "_31455_",
  "_31456_", "_31457_", "_31458_", "_31459_", "_31460_", "_31461_", "_31462_", "_31464_", "_31465_",
  "_31466_", "_31468_", "_31469_", "_31471_", "_31473_", "_31474_", "_31475_", "_31476_", "_31477_",
  "_31479_", "_31480_", "_31482_", "_31485_", "_31486_", "_31487_", "_31488_", "_31489_", "_31491_",
  "_31492_", "_31494_", "_31495_", "_31498_", "_31499_", "_31500_", "_31501_", "_31509_", "_31510_",
  "_44686_", "_44688_", "_44689_", "_44692_", "_44695_", "_44746_", "_44749_", "_44750_", "_44752_",
  "_44753_", "_44754_", "_44756_", "_44758_", "_44759_", "_44760_", "_49953_", "_49954_", "_49955_",
  "_49956_", "_49957_", "_50006_", "_50007_", "_50008_", "_50009_", "_50010_", "_50013_", "_50016_",
  "_50019_", "_50022_", "_50023_", "_50024_", "_50027_", "_50030_", "_50033_", "_50036_", "_50039_",
  "_50042_", "_50045_", "_50046_", "_50047_", "_50050_", "_50053_", "_50056_", "_50059_", "_50062_",
  "_50063_", "_50065_", "_50068_", "_50069_", "_50070_", "_50073_", "_50076_", "_50079_", "_50082_",
  "_50085_", "_50088_", "_50091_", "_50092_", "_50093_", "_50095_", "_50097_", "_50099_", "_50302_",
  "_50304_", "_50306_", "_50308_", "_50716_", "_51552_", "_51553_", "_51628_", "rebuffer1502",
  "rebuffer3654", "rebuffer5129", "rebuffer5162", "rebuffer5163", "rebuffer653", "rebuffer660",
  "rebuffer765", "rebuffer77", "rebuffer781", "remap4067", "remap4068"
]
reason = "the patch changes the fan-in of every register of ufp_config_sync; the edit stage removes the gates of the old cones that nothing else reads, and these are they"

# the status handshake's reset synchronizer on core_clk
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_core_sync.stages"]
reason = "ring_rst_n also clears the core_clk synchronizer that clears the status request toggle, which releases two core_clk edges later"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["ring_rst_n"]
to = ["u_ring_reset_core_sync.stages"]
reason = "the synchronizer has an asynchronous clear, so it stays out of the scan chains and sees the raw reset in shift as in functional operation"

# goals, derived from the patch in the specification (ECO 1)
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 442

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000
