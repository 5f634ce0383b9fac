# Frozen start of the release 1.1 ECO, written by flow/wmr_eco1/edit.tcl
[frozen]
start = "build/wmr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the listed cells of the start, whose outputs fed only logic that the patched RTL replaces, and adds the listed registers, which join leaf nets of the start's clock tree"
except = [
  '_046559_',
  '_046751_',
  '_047408_',
  '_047412_',
  '_047413_',
  '_047417_',
  '_047418_',
  '_047419_',
  '_047421_',
  '_047423_',
  '_047475_',
  '_047476_',
  '_047477_',
  '_047481_',
  '_047482_',
  '_047486_',
  '_047510_',
  '_047511_',
  '_047515_',
  '_047516_',
  '_047517_',
  '_047522_',
  '_047523_',
  '_047524_',
  '_047525_',
  '_047526_',
  '_047527_',
  '_047528_',
  '_047529_',
  '_047530_',
  '_047534_',
  '_047535_',
  '_047536_',
  '_047537_',
  '_047538_',
  '_047539_',
  '_047540_',
  '_047541_',
  '_047542_',
  '_047547_',
  '_047548_',
  '_047549_',
  '_047550_',
  '_047554_',
  '_047555_',
  '_047556_',
  '_047557_',
  '_048402_',
  '_048407_',
  '_048464_',
  '_048465_',
  '_048466_',
  '_048467_',
  '_048468_',
  '_048469_',
  '_048470_',
  '_048471_',
  '_048552_',
  '_052244_',
  '_052251_',
  '_052253_',
  '_052255_',
  '_052257_',
  '_052259_',
  '_052261_',
  '_052263_',
  '_052265_',
  '_052267_',
  '_052269_',
  '_052271_',
  '_052273_',
  '_052275_',
  '_052277_',
  '_052279_',
  '_052281_',
  '_052283_',
  '_052285_',
  '_052287_',
  '_052289_',
  '_061089_',
  '_061090_',
  '_061091_',
  '_061092_',
  '_061093_',
  '_061094_',
  '_061095_',
  '_061096_',
  '_061097_',
  '_061098_',
  '_061099_',
  '_061100_',
  '_061101_',
  '_061102_',
  '_061103_',
  '_061104_',
  '_061105_',
  '_061106_',
  '_061107_',
  '_061108_',
  '_061109_',
  '_061110_',
  '_061111_',
  '_061112_',
  '_061113_',
  '_061114_',
  '_061115_',
  '_061116_',
  '_061117_',
  '_061118_',
  '_061119_',
  '_061120_',
  '_061121_',
  '_061122_',
  '_061123_',
  '_061124_',
  '_061125_',
  '_061126_',
  '_061127_',
  '_061128_',
  '_061129_',
  '_061130_',
  '_061131_',
  '_061132_',
  '_061133_',
  '_061134_',
  '_061135_',
  '_061136_',
  '_061195_',
  '_061197_',
  '_061200_',
  '_061202_',
  '_061206_',
  '_061207_',
  '_061208_',
  '_061209_',
  '_061210_',
  '_061211_',
  '_061213_',
  '_061214_',
  '_061215_',
  '_061216_',
  '_061217_',
  '_061218_',
  '_061219_',
  '_061220_',
  '_061221_',
  '_061222_',
  '_061223_',
  '_061224_',
  '_061271_',
  '_061415_',
  '_061470_',
  '_066410_',
  '_066411_',
  '_066413_',
  '_066415_',
  '_066416_',
  '_066418_',
  '_066420_',
  '_066421_',
  '_066422_',
  '_066424_',
  '_066426_',
  '_066428_',
  '_073008_',
  '_073009_',
  '_073010_',
  '_073067_',
  '_073068_',
  '_073075_',
  '_073083_',
  '_073103_',
  '_073457_',
  'fanout1300',
  'load_slew1071',
  'load_slew11016',
  'load_slew11045',
  'load_slew11140',
  'load_slew11198',
  'load_slew11199',
  'load_slew1275',
  'rebuffer1414',
  'remap1771',
  'remap1772',
  'remap3431',
  'remap3444',
  'u_falloff.s18_invert\[0\]$_SDFFE_PP0P_',
  'u_falloff.s18_invert\[1\]$_SDFFE_PP0P_',
  'u_falloff.s18_invert\[2\]$_SDFFE_PP0P_',
  'u_falloff.s18_invert\[3\]$_SDFFE_PP0P_',
  'u_flatten.active_invert\[0\]$_SDFFE_PP0P_',
  'u_flatten.active_invert\[1\]$_SDFFE_PP0P_',
  'u_flatten.active_invert\[2\]$_SDFFE_PP0P_',
  'u_flatten.active_invert\[3\]$_SDFFE_PP0P_',
  'u_flatten.waiting_invert\[0\]$_DFFE_PP_',
  'u_flatten.waiting_invert\[1\]$_DFFE_PP_',
  'u_flatten.waiting_invert\[2\]$_DFFE_PP_',
  'u_flatten.waiting_invert\[3\]$_DFFE_PP_',
  'u_regs.control_invert\[0\]$_SDFFE_PP0P_',
  'u_regs.control_invert\[1\]$_SDFFE_PP0P_',
  'u_regs.control_invert\[2\]$_SDFFE_PP0P_',
  'u_regs.control_invert\[3\]$_SDFFE_PP0P_',
  'u_sched.prep_invert\[0\]$_DFFE_PP_',
  'u_sched.prep_invert\[1\]$_DFFE_PP_',
  'u_sched.prep_invert\[2\]$_DFFE_PP_',
  'u_sched.prep_invert\[3\]$_DFFE_PP_',
  'u_sched.settings_sent$_SDFFE_PP0P_',
  'u_video_out.s50_invert\[0\]$_SDFFE_PP0P_',
  'u_video_out.s50_invert\[1\]$_SDFFE_PP0P_',
  'u_video_out.s50_invert\[2\]$_SDFFE_PP0P_',
  'u_video_out.s50_invert\[3\]$_SDFFE_PP0P_',
  'u_video_out.s50_start_due$_SDFFE_PP1P_',
]
