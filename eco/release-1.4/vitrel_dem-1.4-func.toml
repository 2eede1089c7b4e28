# The functional ECO's configuration, as signoff/vitrel_dem-1.4.toml at commit 6eae008, where its ECO last ran (it gave
# no layout that passes its checks, runs r29 and r30); make reads it no more, and its paths are those of that commit.
# Release 1.4: four RTL mends as a functional ECO on release 1.3's routed layout, signed off under the SRAM corner derate
include = ["signoff/vitrel_dem.limits.toml", "flow/power_sources.toml"]
name = "vitrel_dem-1.4"
design = "$release_dir/design.json"
# Release 1.2's resynthesised netlist needed 12 for the proof of a branch-metric register in run r14b
patience = 12

[vars]
eco2_dir = "build/eco2"
release_dir = "build/release-1.4"

# This release's patched synthesis, against which the layout is proven
[files]
synth = "$release_dir/synth/vitrel_dem.v"
odb = "$release_dir/final/vitrel_dem.odb"
gds = "$release_dir/final/vitrel_dem.gds"

# The ECO starts from release 1.3's final layout, which make builds from the unchanged flow and the two earlier ECOs
[frozen]
start = "$eco2_dir/final/vitrel_dem.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the four mends are a functional ECO on release 1.3's routed layout: no start cell may move or go, apart from the listed ones"
except = [
    # Written by eco/release-1.4/frozen_except.py from the ECO's own lists (eco_func.log and removed_cells.txt in
    # build/release-1.4/final) of run r29, names as the frozen check prints them
    # 46 registers that the patch removes
    "u_frame_sync.held_magnitude_i[11]_reg",
    "u_frame_sync.held_magnitude_i[12]_reg",
    "u_frame_sync.held_magnitude_i[13]_reg",
    "u_frame_sync.held_magnitude_q[11]_reg",
    "u_frame_sync.held_magnitude_q[12]_reg",
    "u_frame_sync.held_magnitude_q[13]_reg",
    "u_frame_sync.identification_pair[0]_reg",
    "u_frame_sync.identification_pair[1]_reg",
    "u_frame_sync.identification_pair[2]_reg",
    "u_frame_sync.identification_pair[3]_reg",
    "u_frame_sync.identification_pair[4]_reg",
    "u_frame_sync.identification_pair[5]_reg",
    "u_frame_sync.identification_pair[6]_reg",
    "u_frame_sync.identification_pair[7]_reg",
    "u_frame_sync.identification_pair[8]_reg",
    "u_frame_sync.magnitude_i[0]_reg",
    "u_frame_sync.magnitude_q[0]_reg",
    "u_frame_sync.scaled_magnitude_i[14]_reg",
    "u_frame_sync.scaled_magnitude_q[14]_reg",
    "u_frame_sync.sync_i[10]_reg",
    "u_frame_sync.sync_i[11]_reg",
    "u_frame_sync.sync_i[12]_reg",
    "u_frame_sync.sync_i[13]_reg",
    "u_frame_sync.sync_i[1]_reg",
    "u_frame_sync.sync_i[2]_reg",
    "u_frame_sync.sync_i[3]_reg",
    "u_frame_sync.sync_i[4]_reg",
    "u_frame_sync.sync_i[5]_reg",
    "u_frame_sync.sync_i[6]_reg",
    "u_frame_sync.sync_i[7]_reg",
    "u_frame_sync.sync_i[8]_reg",
    "u_frame_sync.sync_i[9]_reg",
    "u_frame_sync.sync_q[10]_reg",
    "u_frame_sync.sync_q[11]_reg",
    "u_frame_sync.sync_q[12]_reg",
    "u_frame_sync.sync_q[13]_reg",
    "u_frame_sync.sync_q[1]_reg",
    "u_frame_sync.sync_q[2]_reg",
    "u_frame_sync.sync_q[3]_reg",
    "u_frame_sync.sync_q[4]_reg",
    "u_frame_sync.sync_q[5]_reg",
    "u_frame_sync.sync_q[6]_reg",
    "u_frame_sync.sync_q[7]_reg",
    "u_frame_sync.sync_q[8]_reg",
    "u_frame_sync.sync_q[9]_reg",
    "u_registers.ring_idle_seen_reg",
    # 118 registers that the patch adds, on the clock trees
    "u_carrier_recovery.burst_i[11]_reg",
    "u_carrier_recovery.burst_i[12]_reg",
    "u_carrier_recovery.burst_measured_reg",
    "u_carrier_recovery.burst_q[11]_reg",
    "u_carrier_recovery.burst_q[12]_reg",
    "u_carrier_recovery.cordic_header_reg",
    "u_carrier_recovery.cordic_second_reg",
    "u_carrier_recovery.cordic_x[12]_reg",
    "u_carrier_recovery.cordic_x[13]_reg",
    "u_carrier_recovery.cordic_y[12]_reg",
    "u_carrier_recovery.cordic_y[13]_reg",
    "u_carrier_recovery.header_angle_reg",
    "u_carrier_recovery.header_correct_reg",
    "u_carrier_recovery.header_difference[0]_reg",
    "u_carrier_recovery.header_difference[10]_reg",
    "u_carrier_recovery.header_difference[11]_reg",
    "u_carrier_recovery.header_difference[12]_reg",
    "u_carrier_recovery.header_difference[13]_reg",
    "u_carrier_recovery.header_difference[1]_reg",
    "u_carrier_recovery.header_difference[2]_reg",
    "u_carrier_recovery.header_difference[3]_reg",
    "u_carrier_recovery.header_difference[4]_reg",
    "u_carrier_recovery.header_difference[5]_reg",
    "u_carrier_recovery.header_difference[6]_reg",
    "u_carrier_recovery.header_difference[7]_reg",
    "u_carrier_recovery.header_difference[8]_reg",
    "u_carrier_recovery.header_difference[9]_reg",
    "u_carrier_recovery.header_pending_reg",
    "u_carrier_recovery.header_phase[0]_reg",
    "u_carrier_recovery.header_phase[10]_reg",
    "u_carrier_recovery.header_phase[11]_reg",
    "u_carrier_recovery.header_phase[12]_reg",
    "u_carrier_recovery.header_phase[13]_reg",
    "u_carrier_recovery.header_phase[1]_reg",
    "u_carrier_recovery.header_phase[2]_reg",
    "u_carrier_recovery.header_phase[3]_reg",
    "u_carrier_recovery.header_phase[4]_reg",
    "u_carrier_recovery.header_phase[5]_reg",
    "u_carrier_recovery.header_phase[6]_reg",
    "u_carrier_recovery.header_phase[7]_reg",
    "u_carrier_recovery.header_phase[8]_reg",
    "u_carrier_recovery.header_phase[9]_reg",
    "u_carrier_recovery.header_ready_reg",
    "u_carrier_recovery.header_subtract_reg",
    "u_carrier_recovery.sync_count[0]_reg",
    "u_carrier_recovery.sync_count[1]_reg",
    "u_carrier_recovery.sync_count[2]_reg",
    "u_carrier_recovery.sync_count[3]_reg",
    "u_carrier_recovery.sync_count[4]_reg",
    "u_frame_sync.held_negative_i_reg",
    "u_frame_sync.held_negative_q_reg",
    "u_frame_sync.projection[0]_reg",
    "u_frame_sync.projection[1]_reg",
    "u_frame_sync.projection[2]_reg",
    "u_frame_sync.projection[3]_reg",
    "u_frame_sync.projection[4]_reg",
    "u_frame_sync.projection[5]_reg",
    "u_frame_sync.projection[6]_reg",
    "u_frame_sync.projection[7]_reg",
    "u_frame_sync.projection[8]_reg",
    "u_frame_sync.projection_carry_reg",
    "u_frame_sync.reference_i[0]_reg",
    "u_frame_sync.reference_i[10]_reg",
    "u_frame_sync.reference_i[11]_reg",
    "u_frame_sync.reference_i[12]_reg",
    "u_frame_sync.reference_i[13]_reg",
    "u_frame_sync.reference_i[1]_reg",
    "u_frame_sync.reference_i[2]_reg",
    "u_frame_sync.reference_i[3]_reg",
    "u_frame_sync.reference_i[4]_reg",
    "u_frame_sync.reference_i[5]_reg",
    "u_frame_sync.reference_i[6]_reg",
    "u_frame_sync.reference_i[7]_reg",
    "u_frame_sync.reference_i[8]_reg",
    "u_frame_sync.reference_i[9]_reg",
    "u_frame_sync.reference_q[0]_reg",
    "u_frame_sync.reference_q[10]_reg",
    "u_frame_sync.reference_q[11]_reg",
    "u_frame_sync.reference_q[12]_reg",
    "u_frame_sync.reference_q[13]_reg",
    "u_frame_sync.reference_q[1]_reg",
    "u_frame_sync.reference_q[2]_reg",
    "u_frame_sync.reference_q[3]_reg",
    "u_frame_sync.reference_q[4]_reg",
    "u_frame_sync.reference_q[5]_reg",
    "u_frame_sync.reference_q[6]_reg",
    "u_frame_sync.reference_q[7]_reg",
    "u_frame_sync.reference_q[8]_reg",
    "u_frame_sync.reference_q[9]_reg",
    "u_frame_sync.step_i[0]_reg",
    "u_frame_sync.step_i[10]_reg",
    "u_frame_sync.step_i[11]_reg",
    "u_frame_sync.step_i[1]_reg",
    "u_frame_sync.step_i[2]_reg",
    "u_frame_sync.step_i[3]_reg",
    "u_frame_sync.step_i[4]_reg",
    "u_frame_sync.step_i[5]_reg",
    "u_frame_sync.step_i[6]_reg",
    "u_frame_sync.step_i[7]_reg",
    "u_frame_sync.step_i[8]_reg",
    "u_frame_sync.step_i[9]_reg",
    "u_frame_sync.step_q[0]_reg",
    "u_frame_sync.step_q[10]_reg",
    "u_frame_sync.step_q[11]_reg",
    "u_frame_sync.step_q[1]_reg",
    "u_frame_sync.step_q[2]_reg",
    "u_frame_sync.step_q[3]_reg",
    "u_frame_sync.step_q[4]_reg",
    "u_frame_sync.step_q[5]_reg",
    "u_frame_sync.step_q[6]_reg",
    "u_frame_sync.step_q[7]_reg",
    "u_frame_sync.step_q[8]_reg",
    "u_frame_sync.step_q[9]_reg",
    "u_registers.accepted_reg",
    "u_registers.request_seen_reg",
    "u_registers.sync_filled[0]_reg",
    "u_registers.sync_filled[1]_reg",
    "u_rs_decoder.chien_forney.sync_root_reg",
    # 2103 cells of the old cones that the dead-logic sweep removes
    "_56616_",
    "_59948_",
    "_56605_",
    "_58380_",
    "_58379_",
    "_59572_",
    "_57621_",
    "_62878_",
    "_62876_",
    "_59922_",
    "_62869_",
    "_62865_",
    "_62863_",
    "_59930_",
    "load_slew1217",
    "_57534_",
    "_62501_",
    "_60319_",
    "_57404_",
    "_62498_",
    "_62489_",
    "_62480_",
    "_62471_",
    "_62461_",
    "_62452_",
    "_62443_",
    "_62436_",
    "_62422_",
    "_62598_",
    "_62509_",
    "_60312_",
    "_62594_",
    "_62586_",
    "_62576_",
    "_62567_",
    "_62556_",
    "_62547_",
    "_62538_",
    "_62528_",
    "_62517_",
    "_62704_",
    "_62625_",
    "_62617_",
    "_62606_",
    "_60184_",
    "_62699_",
    "_62691_",
    "_62683_",
    "_62674_",
    "_62666_",
    "_62657_",
    "_62649_",
    "_62641_",
    "_62633_",
    "_62874_",
    "_62873_",
    "_62871_",
    "_62870_",
    "_59927_",
    "_62719_",
    "_63058_",
    "_63054_",
    "_63051_",
    "_63046_",
    "_63041_",
    "_63036_",
    "_63031_",
    "_63026_",
    "_63022_",
    "_59848_",
    "_62967_",
    "_62960_",
    "_62956_",
    "_62951_",
    "_62947_",
    "_62943_",
    "_62939_",
    "_59858_",
    "_59816_",
    "_63018_",
    "_62992_",
    "_62989_",
    "_62984_",
    "_62980_",
    "_62976_",
    "_62972_",
    "_59853_",
    "_59783_",
    "_63134_",
    "_63094_",
    "_63090_",
    "_63086_",
    "_63082_",
    "_63078_",
    "_63074_",
    "_63070_",
    "_63066_",
    "_63062_",
    "_59748_",
    "_63130_",
    "_63126_",
    "_63122_",
    "_63118_",
    "_63114_",
    "_63110_",
    "_63106_",
    "_63102_",
    "_63098_",
    "_60058_",
    "_57635_",
    "_61917_",
    "_61879_",
    "_61915_",
    "_61911_",
    "_61907_",
    "_61903_",
    "_61899_",
    "_61895_",
    "_61891_",
    "_61887_",
    "_61883_",
    "_61974_",
    "_61935_",
    "_61972_",
    "_61968_",
    "_61964_",
    "_61960_",
    "_61956_",
    "_61951_",
    "_61947_",
    "_61943_",
    "_61939_",
    "_61861_",
    "_61828_",
    "_61825_",
    "_61822_",
    "_60952_",
    "_61858_",
    "_61855_",
    "_61852_",
    "_61849_",
    "_61845_",
    "_61841_",
    "_61838_",
    "_61835_",
    "_61832_",
    "_57632_",
    "_60781_",
    "_60778_",
    "_60832_",
    "_60806_",
    "_62034_",
    "_61986_",
    "_61982_",
    "_61978_",
    "_62064_",
    "_62062_",
    "_62058_",
    "_62055_",
    "_62051_",
    "_62048_",
    "_62045_",
    "_62042_",
    "_62038_",
    "_62079_",
    "_62075_",
    "_62071_",
    "_62068_",
    "_62112_",
    "_62110_",
    "_62106_",
    "_62103_",
    "_62099_",
    "_62095_",
    "_62091_",
    "_62087_",
    "_62083_",
    "_56589_",
    "_56593_",
    "_58384_",
    "_58383_",
    "_58382_",
    "_59571_",
    "_41200_",
    "_41198_",
    "_41196_",
    "_56603_",
    "_58428_",
    "_58426_",
    "_58424_",
    "_58421_",
    "_58419_",
    "_58417_",
    "_58413_",
    "_59568_",
    "_58406_",
    "_58404_",
    "_58402_",
    "_58399_",
    "_58397_",
    "_58395_",
    "_58391_",
    "_59570_",
    "_54982_",
    "eco_ring_gate_45",
    "_61875_",
    "_61871_",
    "_61867_",
    "_61931_",
    "_61927_",
    "_61923_",
    "_34561_",
    "_34553_",
    "_34454_",
    "_34411_",
    "_34383_",
    "_34366_",
    "_34360_",
    "_34359_",
    "_34358_",
    "u_frame_sync.header_gate.gate_cell_clone494",
    "_61769_",
    "_61815_",
    "_60884_",
    "_60857_",
    "u_frame_sync.header_gate.gate_cell_clone498",
    "_61737_",
    "_61734_",
    "_61731_",
    "_61075_",
    "_61767_",
    "u_frame_sync.header_gate.gate_cell_clone496",
    "_61763_",
    "_61760_",
    "_61757_",
    "_61753_",
    "_61750_",
    "u_frame_sync.header_gate.gate_cell_clone495",
    "_61746_",
    "_61743_",
    "_61740_",
    "u_frame_sync.header_gate.gate_cell_clone497",
    "_61783_",
    "_61780_",
    "_61777_",
    "_61012_",
    "_61813_",
    "_61810_",
    "_61807_",
    "_61804_",
    "_61800_",
    "_61796_",
    "_61792_",
    "_61789_",
    "_61786_",
    "_59573_",
    "_56615_",
    "_59944_",
    "_59947_",
    "hold1756",
    "_56604_",
    "_57617_",
    "_57618_",
    "_57619_",
    "_57620_",
    "_62877_",
    "_31646_",
    "_59914_",
    "_62875_",
    "_59920_",
    "_62868_",
    "_62864_",
    "_62862_",
    "_59929_",
    "_62499_",
    "_62500_",
    "_57268_",
    "_60317_",
    "_60318_",
    "_57403_",
    "_62496_",
    "_62497_",
    "_62488_",
    "_62478_",
    "_62479_",
    "_62468_",
    "_62469_",
    "_62470_",
    "_62459_",
    "_62460_",
    "_62449_",
    "_62450_",
    "_62451_",
    "_62442_",
    "_62435_",
    "_62421_",
    "_62414_",
    "_62597_",
    "_62596_",
    "_62595_",
    "wire1798",
    "_62507_",
    "_62508_",
    "_60308_",
    "_62592_",
    "_62593_",
    "_62583_",
    "_62584_",
    "_62585_",
    "_62574_",
    "_62575_",
    "_62565_",
    "_62566_",
    "_62557_",
    "_62554_",
    "wire1868",
    "_62546_",
    "_62535_",
    "_62536_",
    "_62537_",
    "_62525_",
    "_62526_",
    "_62527_",
    "_62515_",
    "_62516_",
    "_62700_",
    "_62703_",
    "_62624_",
    "_62618_",
    "_62614_",
    "_62616_",
    "_62605_",
    "_60172_",
    "_60183_",
    "_60078_",
    "_62696_",
    "_62698_",
    "_62692_",
    "_62690_",
    "_62684_",
    "_62682_",
    "_62675_",
    "_62671_",
    "_62673_",
    "_62667_",
    "_62665_",
    "_62658_",
    "_62656_",
    "_62650_",
    "_62648_",
    "_62642_",
    "_62640_",
    "_62634_",
    "_62630_",
    "_62632_",
    "_62626_",
    "load_slew1882",
    "_59939_",
    "_62872_",
    "_59913_",
    "_59926_",
    "_57317_",
    "_62718_",
    "_63057_",
    "_63053_",
    "_63049_",
    "_63050_",
    "_63042_",
    "_63045_",
    "_63039_",
    "_63040_",
    "_63034_",
    "_63035_",
    "_63029_",
    "_63030_",
    "_63024_",
    "_63025_",
    "_31431_",
    "_63020_",
    "_63021_",
    "_59846_",
    "_59847_",
    "_62964_",
    "_62966_",
    "_62957_",
    "_62959_",
    "_62954_",
    "_62955_",
    "_62949_",
    "_62950_",
    "_62945_",
    "_62946_",
    "_62941_",
    "_62942_",
    "_62937_",
    "_62938_",
    "_59856_",
    "_59857_",
    "_31416_",
    "_59815_",
    "_63015_",
    "_63017_",
    "_62991_",
    "_62987_",
    "_62988_",
    "_62982_",
    "_62983_",
    "_62978_",
    "_62979_",
    "_62974_",
    "_62975_",
    "load_slew1096",
    "_62970_",
    "_62971_",
    "_59851_",
    "_59852_",
    "_31424_",
    "_59782_",
    "_63131_",
    "_63133_",
    "_63091_",
    "_63093_",
    "_63087_",
    "_63089_",
    "_63083_",
    "_63085_",
    "_63079_",
    "_63081_",
    "_63075_",
    "_63077_",
    "_63071_",
    "_63073_",
    "_63067_",
    "_63069_",
    "_63063_",
    "_63065_",
    "_63059_",
    "_63061_",
    "_59745_",
    "_59746_",
    "_59747_",
    "_63127_",
    "_63129_",
    "_63123_",
    "_63125_",
    "_63119_",
    "_63121_",
    "_63115_",
    "_63117_",
    "_63111_",
    "_63113_",
    "_63107_",
    "_63109_",
    "_63103_",
    "_63105_",
    "_63099_",
    "_63101_",
    "_63095_",
    "_63097_",
    "wire1384",
    "_61916_",
    "_61878_",
    "_61876_",
    "_61914_",
    "_61912_",
    "_61910_",
    "_61908_",
    "_61906_",
    "_61904_",
    "_61902_",
    "_61900_",
    "_61898_",
    "_61896_",
    "_61894_",
    "_61892_",
    "_61890_",
    "_61888_",
    "_61886_",
    "_61884_",
    "_61882_",
    "_61880_",
    "_61973_",
    "_61934_",
    "_61932_",
    "_61971_",
    "_61969_",
    "_61967_",
    "_61965_",
    "_61963_",
    "_61961_",
    "_61959_",
    "_61952_",
    "_61955_",
    "_61950_",
    "_61948_",
    "_61946_",
    "_61944_",
    "_61942_",
    "_61940_",
    "_61938_",
    "_61936_",
    "_61859_",
    "_61860_",
    "_61827_",
    "_61826_",
    "_61824_",
    "_61823_",
    "_61821_",
    "_61816_",
    "_60951_",
    "_60885_",
    "_61856_",
    "_61857_",
    "_61853_",
    "_61854_",
    "_61851_",
    "_61850_",
    "_61848_",
    "_61846_",
    "_61844_",
    "_61842_",
    "_61840_",
    "_61839_",
    "_61837_",
    "_61836_",
    "_61834_",
    "_61833_",
    "_61830_",
    "_61831_",
    "_61829_",
    "_60779_",
    "_60780_",
    "_60776_",
    "_60777_",
    "_60830_",
    "_60831_",
    "_60807_",
    "_60804_",
    "_60805_",
    "_60782_",
    "_62033_",
    "_62031_",
    "_61985_",
    "_61983_",
    "_61981_",
    "_61979_",
    "_61977_",
    "_61975_",
    "_62063_",
    "_62059_",
    "_62060_",
    "_62061_",
    "_62056_",
    "_62057_",
    "_62052_",
    "_62053_",
    "_62054_",
    "_62049_",
    "_62050_",
    "_62047_",
    "_62046_",
    "_62044_",
    "_62043_",
    "_62041_",
    "_62039_",
    "_62037_",
    "_62035_",
    "_62078_",
    "_62076_",
    "_62074_",
    "_62073_",
    "_62070_",
    "_62069_",
    "_62067_",
    "_62065_",
    "_62111_",
    "_62107_",
    "_62108_",
    "_62109_",
    "_62104_",
    "_62105_",
    "_62102_",
    "_62100_",
    "_62098_",
    "_62096_",
    "_62094_",
    "_62092_",
    "_62090_",
    "_62088_",
    "_62086_",
    "_62085_",
    "_62082_",
    "_62080_",
    "_58381_",
    "_41199_",
    "wire1124",
    "_41197_",
    "_41195_",
    "load_slew1114",
    "_56602_",
    "wire1115",
    "_58427_",
    "_58414_",
    "_58425_",
    "_56588_",
    "_58423_",
    "_58420_",
    "_58418_",
    "_58416_",
    "_58411_",
    "_58412_",
    "_59567_",
    "_58405_",
    "_58392_",
    "_58403_",
    "load_slew1371",
    "_58401_",
    "_58398_",
    "_58396_",
    "_56592_",
    "_58394_",
    "_58389_",
    "_58390_",
    "_59569_",
    "eco_ring_gate_44",
    "eco_ring_gate_43",
    "_61874_",
    "_61872_",
    "_61870_",
    "_61868_",
    "_61862_",
    "_61930_",
    "_61928_",
    "_61926_",
    "_61924_",
    "_61918_",
    "_34340_",
    "_34453_",
    "_34410_",
    "_34382_",
    "_34365_",
    "_34356_",
    "_34357_",
    "_34305_",
    "_34307_",
    "_61768_",
    "_61814_",
    "_60883_",
    "_60858_",
    "_60856_",
    "_60833_",
    "_61736_",
    "_61735_",
    "_61733_",
    "_61732_",
    "_61730_",
    "_61724_",
    "_61074_",
    "_61013_",
    "_61764_",
    "_61765_",
    "_61766_",
    "_61761_",
    "_61762_",
    "_61758_",
    "_61759_",
    "_61754_",
    "_61756_",
    "_61752_",
    "_61751_",
    "_61749_",
    "_61747_",
    "_61745_",
    "_61744_",
    "_61742_",
    "_61741_",
    "_61739_",
    "_61738_",
    "_61782_",
    "_61781_",
    "_61779_",
    "_61778_",
    "_61776_",
    "_61770_",
    "_61011_",
    "_60953_",
    "_61811_",
    "_61812_",
    "_61808_",
    "_61809_",
    "_61805_",
    "_61806_",
    "_61803_",
    "_61801_",
    "_61799_",
    "_61797_",
    "_61795_",
    "_61793_",
    "_61791_",
    "_61790_",
    "_61788_",
    "_61787_",
    "_61785_",
    "_61784_",
    "_59943_",
    "_59946_",
    "_57616_",
    "_59919_",
    "_62867_",
    "_59928_",
    "_33585_",
    "_57531_",
    "_33568_",
    "_60313_",
    "_60316_",
    "_57402_",
    "_57393_",
    "_33584_",
    "_62495_",
    "_62486_",
    "_62487_",
    "_33582_",
    "_62477_",
    "_33581_",
    "_62467_",
    "_62456_",
    "_62458_",
    "_33580_",
    "_33579_",
    "_62448_",
    "_33578_",
    "load_slew342",
    "_62441_",
    "wire1851",
    "_62434_",
    "_33576_",
    "_62420_",
    "_33716_",
    "_60311_",
    "_62506_",
    "_60192_",
    "_60307_",
    "_62589_",
    "_62591_",
    "_33715_",
    "_33714_",
    "_62582_",
    "_62569_",
    "_62573_",
    "_33713_",
    "_62561_",
    "_62564_",
    "wire1918",
    "_62550_",
    "_62553_",
    "_62555_",
    "_33710_",
    "_62545_",
    "_33709_",
    "wire2029",
    "_62534_",
    "load_slew251",
    "_33708_",
    "_62524_",
    "_62512_",
    "_62514_",
    "_33707_",
    "_62702_",
    "_62621_",
    "_62623_",
    "_62613_",
    "_62615_",
    "_62602_",
    "_62604_",
    "_60170_",
    "_60171_",
    "_60182_",
    "_62695_",
    "_62697_",
    "_62689_",
    "_62688_",
    "_62679_",
    "_62681_",
    "_62670_",
    "_62672_",
    "_62662_",
    "_62664_",
    "_62655_",
    "_62654_",
    "_62645_",
    "_62647_",
    "_62637_",
    "_62639_",
    "_62629_",
    "_62631_",
    "_59921_",
    "_59910_",
    "wire333",
    "_59925_",
    "_63056_",
    "load_slew400",
    "_63052_",
    "_63048_",
    "_63044_",
    "_63038_",
    "_63033_",
    "_63028_",
    "_63023_",
    "_63019_",
    "_59844_",
    "_59845_",
    "_62963_",
    "_62965_",
    "_62958_",
    "_62953_",
    "_62948_",
    "_62944_",
    "_62940_",
    "_62936_",
    "_59855_",
    "_59813_",
    "_63016_",
    "_62990_",
    "_62986_",
    "_62981_",
    "_62977_",
    "_62973_",
    "_62969_",
    "_59850_",
    "load_slew440",
    "_59780_",
    "_59781_",
    "_63132_",
    "_63092_",
    "_63088_",
    "_63084_",
    "_63080_",
    "_63076_",
    "_63072_",
    "_63068_",
    "_63064_",
    "_63060_",
    "load_slew401",
    "_63128_",
    "_63124_",
    "_63120_",
    "_63116_",
    "_63112_",
    "_63108_",
    "_63104_",
    "_63100_",
    "_63096_",
    "_61877_",
    "load_slew510",
    "_61913_",
    "load_slew511",
    "_61909_",
    "_61905_",
    "_61901_",
    "_61897_",
    "_61893_",
    "_61889_",
    "_61885_",
    "_61881_",
    "_61933_",
    "load_slew512",
    "_61970_",
    "_61966_",
    "_61962_",
    "_61958_",
    "_61954_",
    "_61949_",
    "_61945_",
    "_61941_",
    "_61937_",
    "_60916_",
    "_61820_",
    "_60948_",
    "_60950_",
    "_60918_",
    "_60920_",
    "_60924_",
    "_61847_",
    "_60926_",
    "_61843_",
    "_60932_",
    "_60929_",
    "_60931_",
    "_60935_",
    "_60825_",
    "_60826_",
    "_60827_",
    "_60829_",
    "_60799_",
    "_60800_",
    "_60801_",
    "_60803_",
    "_62032_",
    "load_slew404",
    "_61984_",
    "load_slew405",
    "_61980_",
    "_61976_",
    "wire444",
    "_60870_",
    "_60875_",
    "_62040_",
    "_62036_",
    "_62077_",
    "_62072_",
    "_60854_",
    "_62066_",
    "_60841_",
    "_62101_",
    "_62097_",
    "_62093_",
    "_62089_",
    "_62084_",
    "_62081_",
    "hold1753",
    "_41194_",
    "hold1752",
    "hold1754",
    "hold1757",
    "_56587_",
    "_58422_",
    "_58415_",
    "_58410_",
    "_58409_",
    "_58400_",
    "_58393_",
    "_58388_",
    "_58387_",
    "_61873_",
    "_61869_",
    "_61929_",
    "_61925_",
    "_34355_",
    "_34304_",
    "_34306_",
    "_60882_",
    "_60855_",
    "_61729_",
    "load_slew421",
    "_61071_",
    "_61073_",
    "load_slew422",
    "_61755_",
    "_61748_",
    "_61725_",
    "_61775_",
    "_61008_",
    "_61010_",
    "_60975_",
    "_60977_",
    "_60979_",
    "_61802_",
    "_61798_",
    "_61794_",
    "_61771_",
    "_60992_",
    "_59935_",
    "_59940_",
    "_59942_",
    "_59945_",
    "_32095_",
    "_59918_",
    "_62866_",
    "_33522_",
    "_33567_",
    "_57401_",
    "_60315_",
    "_57392_",
    "_57374_",
    "_33547_",
    "_62494_",
    "_62491_",
    "_62481_",
    "_62485_",
    "_33583_",
    "load_slew252",
    "_33551_",
    "_62473_",
    "_62476_",
    "_33553_",
    "_62462_",
    "_62463_",
    "_62466_",
    "_62455_",
    "_62457_",
    "_33571_",
    "_33556_",
    "_62445_",
    "_62447_",
    "_57267_",
    "_62438_",
    "_62440_",
    "_33577_",
    "_62431_",
    "_62433_",
    "_33569_",
    "_33575_",
    "_62417_",
    "_62419_",
    "_33698_",
    "_62503_",
    "_62505_",
    "_60191_",
    "_60305_",
    "_60306_",
    "_60291_",
    "_62588_",
    "_62590_",
    "_33678_",
    "_33680_",
    "_62581_",
    "_62578_",
    "_62568_",
    "_62572_",
    "_33682_",
    "_62558_",
    "_62560_",
    "_62563_",
    "_33712_",
    "_60284_",
    "_62549_",
    "_62552_",
    "_33711_",
    "_33687_",
    "_62544_",
    "_33702_",
    "_62533_",
    "_62530_",
    "_60310_",
    "_33691_",
    "_62523_",
    "_62519_",
    "_62511_",
    "_62513_",
    "_33699_",
    "_33706_",
    "_62701_",
    "_62620_",
    "_62622_",
    "_62612_",
    "_62601_",
    "_62603_",
    "_60151_",
    "_60169_",
    "_60181_",
    "_62694_",
    "_62687_",
    "_62678_",
    "_62680_",
    "_62669_",
    "_62659_",
    "_62661_",
    "_62663_",
    "_62653_",
    "_62644_",
    "_62646_",
    "_62636_",
    "_62638_",
    "_62628_",
    "_59909_",
    "_59912_",
    "_59924_",
    "_63055_",
    "rebuffer2629",
    "_63047_",
    "_63043_",
    "_63037_",
    "_63032_",
    "_63027_",
    "_59841_",
    "_59842_",
    "_59817_",
    "_59840_",
    "_59843_",
    "load_slew2073",
    "_59804_",
    "_62952_",
    "_59796_",
    "_59808_",
    "_59810_",
    "_59811_",
    "_59812_",
    "_59854_",
    "_59788_",
    "_63014_",
    "_62985_",
    "_59777_",
    "_62968_",
    "_59779_",
    "_59849_",
    "_31415_",
    "_59749_",
    "load_slew1097",
    "load_slew398",
    "load_slew403",
    "_59787_",
    "load_slew399",
    "_61957_",
    "_61953_",
    "_60915_",
    "_60942_",
    "_61819_",
    "_60945_",
    "_60947_",
    "_60949_",
    "_60823_",
    "_60824_",
    "_32106_",
    "_60828_",
    "_32043_",
    "_32046_",
    "_60798_",
    "_60802_",
    "_60834_",
    "_60835_",
    "_36504_",
    "_36503_",
    "_58408_",
    "_58386_",
    "_61866_",
    "_61922_",
    "_34353_",
    "_34354_",
    "_60881_",
    "_60853_",
    "_61068_",
    "_61728_",
    "_61070_",
    "_61072_",
    "_61002_",
    "_61774_",
    "_61006_",
    "_61007_",
    "_61009_",
    "_59934_",
    "_59938_",
    "_59937_",
    "_59923_",
    "_59941_",
    "_33566_",
    "_33565_",
    "load_slew1996",
    "_57371_",
    "_60314_",
    "max_cap2269",
    "_57391_",
    "_57372_",
    "_57373_",
    "_57343_",
    "_62493_",
    "_62490_",
    "_62484_",
    "_33549_",
    "load_slew253",
    "load_slew934",
    "_62472_",
    "_57379_",
    "_62475_",
    "_57395_",
    "_62465_",
    "_62454_",
    "_62444_",
    "_62446_",
    "_62437_",
    "_62439_",
    "_33560_",
    "_62430_",
    "_62432_",
    "_33564_",
    "_33573_",
    "_33574_",
    "_57366_",
    "_62416_",
    "_57400_",
    "_62418_",
    "_33655_",
    "_33697_",
    "_62502_",
    "_62504_",
    "_60190_",
    "_60280_",
    "_60304_",
    "_62587_",
    "_62580_",
    "_62577_",
    "_62571_",
    "_62559_",
    "_62562_",
    "_33684_",
    "_62548_",
    "_62551_",
    "_33701_",
    "_62543_",
    "_62540_",
    "_62532_",
    "_62529_",
    "_62520_",
    "_62522_",
    "load_slew933",
    "_60189_",
    "_62518_",
    "_62510_",
    "_33704_",
    "_33705_",
    "_60144_",
    "_62619_",
    "load_slew935",
    "_62611_",
    "_62599_",
    "_62600_",
    "_60168_",
    "_60149_",
    "_60150_",
    "_60179_",
    "_60180_",
    "_62693_",
    "_62686_",
    "_62676_",
    "_62677_",
    "_62668_",
    "_62660_",
    "_62652_",
    "_62643_",
    "_60162_",
    "_62635_",
    "_62627_",
    "wire366",
    "_59911_",
    "_59839_",
    "_31432_",
    "_31653_",
    "_31651_",
    "_31650_",
    "_31649_",
    "_59790_",
    "_59809_",
    "_31648_",
    "_59785_",
    "_59814_",
    "_31420_",
    "_59751_",
    "_59778_",
    "_59752_",
    "_59786_",
    "wire402",
    "_60943_",
    "_61818_",
    "_60940_",
    "_60946_",
    "_32105_",
    "_60822_",
    "_60783_",
    "_60796_",
    "_60797_",
    "_31489_",
    "_58407_",
    "_31488_",
    "_58385_",
    "_61865_",
    "_61921_",
    "_34352_",
    "_34309_",
    "_34311_",
    "_60880_",
    "_60852_",
    "_61727_",
    "_61069_",
    "_61017_",
    "_61066_",
    "load_slew2368",
    "_61003_",
    "_61773_",
    "_61000_",
    "_61005_",
    "_59936_",
    "_33563_",
    "_57369_",
    "_57370_",
    "_57367_",
    "_57364_",
    "_57365_",
    "_62492_",
    "_62483_",
    "_60309_",
    "load_slew937",
    "_62474_",
    "_62464_",
    "_57351_",
    "_62453_",
    "_33557_",
    "_33559_",
    "_62428_",
    "_62429_",
    "_62427_",
    "_57398_",
    "_33562_",
    "_33570_",
    "_33572_",
    "_33561_",
    "load_slew431",
    "_57277_",
    "_57363_",
    "_62415_",
    "_57399_",
    "_33696_",
    "_60278_",
    "_60302_",
    "_60199_",
    "_60279_",
    "_60281_",
    "_60303_",
    "_62579_",
    "_60294_",
    "_62570_",
    "_62542_",
    "_62539_",
    "_62531_",
    "_60188_",
    "_60282_",
    "_62521_",
    "_60187_",
    "_60277_",
    "_33703_",
    "_60142_",
    "_60143_",
    "_60134_",
    "_62608_",
    "_62610_",
    "_60145_",
    "_60148_",
    "_60147_",
    "_60166_",
    "_60167_",
    "_60146_",
    "_60178_",
    "_62685_",
    "_60123_",
    "_62651_",
    "_60127_",
    "_59908_",
    "_59818_",
    "_59838_",
    "_59819_",
    "_59789_",
    "_59793_",
    "_59807_",
    "_32100_",
    "_59784_",
    "_31417_",
    "_59750_",
    "_59755_",
    "_59776_",
    "load_slew2024",
    "_60941_",
    "_60888_",
    "_61817_",
    "_60936_",
    "_60939_",
    "_60938_",
    "_60944_",
    "_60821_",
    "_32044_",
    "_60794_",
    "_60795_",
    "_61864_",
    "_61920_",
    "_34320_",
    "_34350_",
    "_34351_",
    "_34308_",
    "_34310_",
    "_60859_",
    "_60879_",
    "_60860_",
    "_60851_",
    "_61060_",
    "_61726_",
    "_61067_",
    "_61016_",
    "_61063_",
    "_61065_",
    "_61001_",
    "_60994_",
    "_61772_",
    "_60997_",
    "_60999_",
    "_61004_",
    "_59917_",
    "_57368_",
    "_57276_",
    "_57380_",
    "_62482_",
    "load_slew343",
    "_57376_",
    "_33535_",
    "_33555_",
    "_33531_",
    "_33529_",
    "_33558_",
    "_57355_",
    "_57354_",
    "_62424_",
    "_62426_",
    "_31608_",
    "_57397_",
    "_33523_",
    "_33530_",
    "_33526_",
    "_57362_",
    "_57390_",
    "_33694_",
    "_33695_",
    "_60207_",
    "_60203_",
    "_60206_",
    "_60301_",
    "_60205_",
    "_60198_",
    "_60197_",
    "_60293_",
    "_60267_",
    "_62541_",
    "_60272_",
    "_60300_",
    "_60186_",
    "_60210_",
    "_60276_",
    "_60211_",
    "_33700_",
    "_60141_",
    "_60126_",
    "_60081_",
    "_62607_",
    "_62609_",
    "_60135_",
    "_60138_",
    "_60129_",
    "_60165_",
    "_60177_",
    "wire2121",
    "wire1383",
    "_59820_",
    "_59837_",
    "_59821_",
    "_59792_",
    "_59795_",
    "_59806_",
    "_59754_",
    "_31418_",
    "_59775_",
    "_59740_",
    "_60889_",
    "_60934_",
    "_60890_",
    "load_slew2266",
    "_60937_",
    "_60808_",
    "_60819_",
    "_60820_",
    "_31369_",
    "_60793_",
    "_61863_",
    "_61919_",
    "_34325_",
    "_34348_",
    "_34349_",
    "_34313_",
    "_34315_",
    "_60861_",
    "_60878_",
    "_60862_",
    "_60850_",
    "_61053_",
    "_61061_",
    "_61058_",
    "_61064_",
    "_60986_",
    "_60995_",
    "_60989_",
    "_60991_",
    "_60998_",
    "wire439",
    "_59916_",
    "_57266_",
    "_33534_",
    "_33554_",
    "_33527_",
    "_33528_",
    "_57285_",
    "_57352_",
    "_57294_",
    "_62423_",
    "_62425_",
    "_57396_",
    "_57357_",
    "_57361_",
    "_57389_",
    "_57378_",
    "_33688_",
    "_33690_",
    "_33693_",
    "_60204_",
    "_60202_",
    "_31611_",
    "_60298_",
    "_60299_",
    "_60283_",
    "_60271_",
    "_60185_",
    "_60209_",
    "_60223_",
    "_60275_",
    "_60140_",
    "_60125_",
    "_60164_",
    "_60128_",
    "_60131_",
    "_60133_",
    "_60137_",
    "_60136_",
    "_60132_",
    "_60176_",
    "_59907_",
    "_59822_",
    "_59836_",
    "_59823_",
    "_59791_",
    "_59794_",
    "_59798_",
    "_59805_",
    "_59799_",
    "_59753_",
    "_59759_",
    "_59773_",
    "_59774_",
    "_60887_",
    "_60891_",
    "_60933_",
    "_60886_",
    "_31436_",
    "_60817_",
    "_60818_",
    "_31435_",
    "_32045_",
    "_60792_",
    "_34330_",
    "_34346_",
    "_34347_",
    "_34317_",
    "_34319_",
    "_34312_",
    "_34314_",
    "_31367_",
    "_31368_",
    "_60877_",
    "_60849_",
    "_61049_",
    "_61059_",
    "_61055_",
    "wire1881",
    "_61062_",
    "_60984_",
    "_60993_",
    "_60987_",
    "_60990_",
    "_60996_",
    "_59915_",
    "_33532_",
    "_33533_",
    "_33536_",
    "_33537_",
    "_33552_",
    "_57349_",
    "_57350_",
    "_31607_",
    "_57292_",
    "_57353_",
    "_57394_",
    "_31609_",
    "_57356_",
    "_57359_",
    "_57360_",
    "_57388_",
    "_57377_",
    "_33666_",
    "_33686_",
    "_33662_",
    "_33660_",
    "_33689_",
    "load_slew430",
    "_33692_",
    "_60297_",
    "_60229_",
    "_60269_",
    "_60270_",
    "_60230_",
    "_60273_",
    "_60274_",
    "_60092_",
    "_60097_",
    "_60124_",
    "_60088_",
    "_60161_",
    "_60163_",
    "_60152_",
    "_60130_",
    "_60175_",
    "_59835_",
    "_59744_",
    "_31652_",
    "_59797_",
    "_59801_",
    "_59803_",
    "_31419_",
    "_59772_",
    "_59760_",
    "_59757_",
    "_60895_",
    "_60928_",
    "_60930_",
    "_60893_",
    "_32102_",
    "_60816_",
    "_32103_",
    "_60791_",
    "_34344_",
    "_34345_",
    "_34322_",
    "_34324_",
    "_34316_",
    "_34318_",
    "_60876_",
    "_60836_",
    "_60848_",
    "_60837_",
    "_61057_",
    "_60957_",
    "_60983_",
    "_60958_",
    "_60955_",
    "_60985_",
    "wire437",
    "_60988_",
    "_33538_",
    "_33539_",
    "_33550_",
    "_57314_",
    "_57348_",
    "_57315_",
    "_57358_",
    "_57384_",
    "_57387_",
    "_33665_",
    "_33685_",
    "_33661_",
    "_33658_",
    "_33659_",
    "_33656_",
    "_33657_",
    "_31614_",
    "_60228_",
    "_60296_",
    "_60268_",
    "_31613_",
    "wire1989",
    "_60216_",
    "_60217_",
    "_60089_",
    "_60091_",
    "_60104_",
    "_60121_",
    "_60122_",
    "_60098_",
    "_60160_",
    "_60090_",
    "_60085_",
    "_60086_",
    "_60083_",
    "_60139_",
    "_60174_",
    "_59834_",
    "load_slew929",
    "_59800_",
    "_59802_",
    "_59762_",
    "_59771_",
    "_59763_",
    "_59758_",
    "_59756_",
    "_60927_",
    "_60896_",
    "_31346_",
    "_60892_",
    "_32104_",
    "_60815_",
    "_60784_",
    "_60789_",
    "_60790_",
    "_34343_",
    "_34327_",
    "_34329_",
    "_34321_",
    "_34323_",
    "_60874_",
    "_60847_",
    "_61020_",
    "_61048_",
    "_61052_",
    "_61056_",
    "_61021_",
    "_60956_",
    "_60960_",
    "_60982_",
    "_60961_",
    "_60954_",
    "_33540_",
    "_33541_",
    "_33548_",
    "_31606_",
    "_57344_",
    "_57347_",
    "_57326_",
    "_57272_",
    "_57383_",
    "_57284_",
    "_57386_",
    "_33663_",
    "_33664_",
    "_33667_",
    "_33668_",
    "_33683_",
    "_60227_",
    "_60285_",
    "_60287_",
    "_60295_",
    "_60286_",
    "_31615_",
    "_60251_",
    "_60266_",
    "_60248_",
    "_60222_",
    "_60215_",
    "_60087_",
    "_60120_",
    "_60106_",
    "_60101_",
    "_60096_",
    "_60159_",
    "_60084_",
    "_60080_",
    "_60173_",
    "_59825_",
    "_59833_",
    "_31421_",
    "_59761_",
    "_31413_",
    "_59770_",
    "_60900_",
    "_60903_",
    "_60925_",
    "_60899_",
    "_31343_",
    "_60894_",
    "_60814_",
    "_60788_",
    "_31371_",
    "_34341_",
    "_34342_",
    "_34326_",
    "_34328_",
    "_31370_",
    "_60873_",
    "_60846_",
    "_61019_",
    "_61046_",
    "_61047_",
    "_61024_",
    "_61050_",
    "_61051_",
    "load_slew436",
    "_61054_",
    "_61018_",
    "_60959_",
    "_60964_",
    "_60981_",
    "wire2370",
    "_33542_",
    "_33543_",
    "_33546_",
    "_31605_",
    "_57335_",
    "_57341_",
    "_57325_",
    "_31612_",
    "_57313_",
    "_57382_",
    "_57283_",
    "_57291_",
    "_57385_",
    "_57293_",
    "_33669_",
    "_33670_",
    "_33681_",
    "_60226_",
    "_60235_",
    "_60240_",
    "_60249_",
    "_60289_",
    "_60292_",
    "_60250_",
    "_60288_",
    "_60247_",
    "_60256_",
    "_60265_",
    "_60221_",
    "_60193_",
    "_60112_",
    "_60119_",
    "_60102_",
    "_60158_",
    "_60103_",
    "_60082_",
    "_59824_",
    "_59832_",
    "_59766_",
    "_59768_",
    "_59769_",
    "_60902_",
    "_60921_",
    "_60923_",
    "_60904_",
    "_60906_",
    "_60898_",
    "_60810_",
    "_60811_",
    "_60812_",
    "_60813_",
    "_60785_",
    "_60786_",
    "_60787_",
    "_34336_",
    "_34338_",
    "_34339_",
    "_34332_",
    "_34334_",
    "_60871_",
    "_60872_",
    "_60845_",
    "_61045_",
    "_61022_",
    "_61023_",
    "_61015_",
    "_31334_",
    "_61014_",
    "_60963_",
    "_60980_",
    "_33545_",
    "_57304_",
    "_57312_",
    "_57342_",
    "_57345_",
    "_57381_",
    "_57346_",
    "wire2028",
    "_57301_",
    "_33671_",
    "_33672_",
    "_33679_",
    "_60234_",
    "_60239_",
    "_60257_",
    "_60258_",
    "_60290_",
    "_60241_",
    "_60246_",
    "_60254_",
    "_60255_",
    "_60219_",
    "_60115_",
    "_60118_",
    "_60116_",
    "_60100_",
    "_60109_",
    "_60113_",
    "_60156_",
    "_60157_",
    "_60107_",
    "_59828_",
    "_59830_",
    "_59831_",
    "_31414_",
    "_59767_",
    "_59764_",
    "_31344_",
    "_60901_",
    "_60907_",
    "_60908_",
    "_60919_",
    "_60922_",
    "_31345_",
    "_60905_",
    "_60897_",
    "_31439_",
    "_60809_",
    "_31437_",
    "_31375_",
    "_31376_",
    "_31373_",
    "wire1505",
    "_34335_",
    "_34337_",
    "_34331_",
    "_34333_",
    "_60869_",
    "_60844_",
    "_61043_",
    "_61044_",
    "wire2372",
    "_60962_",
    "_60965_",
    "_60966_",
    "_60978_",
    "_33544_",
    "_57303_",
    "_57311_",
    "_57327_",
    "_57334_",
    "_57319_",
    "_57324_",
    "_57340_",
    "_57290_",
    "_57300_",
    "_33673_",
    "_33674_",
    "_33677_",
    "_60233_",
    "_60214_",
    "_60237_",
    "_60238_",
    "_31616_",
    "_60264_",
    "_60196_",
    "_57306_",
    "_60231_",
    "_60242_",
    "_60244_",
    "_60236_",
    "_60253_",
    "_60252_",
    "_60201_",
    "_60218_",
    "_60108_",
    "_60111_",
    "_60154_",
    "_60155_",
    "_60153_",
    "_60105_",
    "_59829_",
    "_59826_",
    "_59765_",
    "_60909_",
    "_60910_",
    "_60917_",
    "_31441_",
    "_31372_",
    "_31374_",
    "_60868_",
    "_60843_",
    "_61040_",
    "_61042_",
    "_61025_",
    "_61026_",
    "_60967_",
    "_60968_",
    "_60976_",
    "_57302_",
    "_57286_",
    "_57269_",
    "_57275_",
    "_57329_",
    "_57333_",
    "_57328_",
    "_57279_",
    "_57320_",
    "_57321_",
    "_57323_",
    "_57338_",
    "_57339_",
    "_57336_",
    "_57337_",
    "_57289_",
    "_57296_",
    "_57299_",
    "load_slew522",
    "_33676_",
    "_60200_",
    "_60213_",
    "load_slew939",
    "_60224_",
    "_60220_",
    "_60259_",
    "_60262_",
    "_60263_",
    "_60195_",
    "_60194_",
    "load_slew938",
    "_57309_",
    "_60243_",
    "wire1401",
    "_60225_",
    "_60099_",
    "_60117_",
    "_60114_",
    "_57316_",
    "_60093_",
    "_59827_",
    "load_slew925",
    "_60911_",
    "_60912_",
    "_60914_",
    "_60866_",
    "_60867_",
    "_60838_",
    "_60842_",
    "_60839_",
    "_61033_",
    "_61037_",
    "_61039_",
    "_61028_",
    "_61041_",
    "_60972_",
    "_60973_",
    "_60974_",
    "_60971_",
    "_57287_",
    "_57274_",
    "_57273_",
    "_57310_",
    "_57330_",
    "_57288_",
    "_57278_",
    "_57297_",
    "_57282_",
    "_57307_",
    "_57322_",
    "_57295_",
    "_57318_",
    "_57298_",
    "load_slew940",
    "wire2145",
    "_33675_",
    "_60212_",
    "_57271_",
    "_60208_",
    "_60260_",
    "_60261_",
    "_57270_",
    "_60232_",
    "_57305_",
    "_60245_",
    "_57280_",
    "_57331_",
    "_60079_",
    "_57308_",
    "_57332_",
    "_60094_",
    "_60110_",
    "wire926",
    "_60913_",
    "_60864_",
    "_60865_",
    "_60863_",
    "_31438_",
    "_31440_",
    "_60840_",
    "_61034_",
    "_61035_",
    "_61036_",
    "_61030_",
    "_61038_",
    "_31335_",
    "_61027_",
    "_60969_",
    "_60970_",
    "load_slew536",
    "load_slew1022",
    "load_slew927",
    "_61031_",
    "_61032_",
    "load_slew2377",
    "_31336_",
    "_61029_",
    "load_slew2369",
    "_31333_",
    "_33521_",
    "wire930",
    "wire1398",
    "_59743_",
]

# Bounds on the ECO, set from the patch before it ran: 2,356 gates and 115 registers from the patched synthesis.
# Added: the 2,471 patch cells, up to a quarter more as slew and load repair buffers on their nets, at most one hold
# delay cell for each of the 475 changed or added endpoints, and 200 antenna diodes.
# Removed: the old cones hold about as many gates as the new ones, with their repair buffers, so twice the patch.
# Rerouted: the patch's own nets and the data nets of every cell within 2 um of a new cell, about eight for each new
# cell.
[[goal]]
figure = "cells_added"
max = 3800

[[goal]]
figure = "cells_removed"
max = 5000

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 31000

[[mode]]
name = "func"
sdc = ["constraints/vitrel_dem_func.sdc", "constraints/vitrel_dem_sram_derate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vitrel_dem_shift.sdc", "constraints/vitrel_dem_sram_derate.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_1kbyte_1rw1r_32x256_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_1kbyte_1rw1r_8x1024_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the layout is made with a copy of the kit LEF that gives every input pin a gate area, for antenna repair
lef = "build/vitrel_dem/views/sky130_sram_2kbyte_1rw1r_32x512_8.antenna.lef"
# the kit's typical view with the driver target as the slew limit of every buffered input (addr0, addr1, din0,
# csb0, csb1), where the kit has 0.04 ns on the address pins and its 0.5 ns default on the others
lib = { typical = "$eco2_dir/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib" }
# zero-delay model: the kit's model adds simulator steps every cycle and doubles the bench time
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The tied wmask0 pins keep the macro's 0.04 ns limit, the end of its own table, which no sky130hd driver meets
[[timing.macro_pin]]
name = ["*.macro/wmask0*"]
reason = "the 0.04 ns limit is the last index of the macro's slew table, not a characterised limit; the pins are tied high and the SDC holds them to 0.75 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the scan ports and ties scan_out low"

# Clock-domain crossings, functional mode
# scan_out is read only in shift mode, where every chain stays inside one clock tree
[[crossing]]
scheme = "other"
from = ["u_ring_interface.line_data[*]_reg", "u_sample_fifo.words[*].word_data[*]_reg"]
to = ["scan_out[*]"]
modes = ["func"]
reason = "the last flop of the ring and adc chains drives scan_out, which is timed against clk_core but is only read in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["acknowledge_reg", "interrupt_reg", "request_reg", "u_sample_fifo.write_gray[*]_reg"]
modes = ["func"]
reason = "ring handshake request and acknowledge, the interrupt level to the ring, and the sample FIFO's Gray write pointer, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_clock_reset.ring_reset.stage1_reg", "u_clock_reset.ring_reset.stage2_reg", "u_clock_reset.ring_reset_in_core.stage1_reg", "u_clock_reset.ring_reset_in_core.stage2_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in the ring and in the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_adc_n"]
to = ["u_clock_reset.adc_reset.stage1_reg", "u_clock_reset.adc_reset.stage2_reg", "u_clock_reset.adc_reset_in_core.stage1_reg", "u_clock_reset.adc_reset_in_core.stage2_reg"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset synchronizer in the adc and in the core domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the core reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["response_data[*]_reg"]
to = ["u_ring_interface.read_data[*]_reg"]
modes = ["func"]
reason = "read value loaded one cycle before acknowledge rises and held, with no reset, until the next access, which waits for the request to fall and rise again; the ring side takes it only while the synchronized acknowledge is high"

[[crossing]]
scheme = "qualified"
from = ["request_data[*]_reg", "request_address[*]_reg", "request_write_reg"]
modes = ["func"]
reason = "access loaded before request rises and held, with no reset, until the next frame for the block; the core side acts on it only at the first edge where the synchronized request is high after being low"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.words[*].word_data[*]_reg"]
to = ["sample_i[*]_reg", "sample_q[*]_reg"]
modes = ["func"]
reason = "FIFO words are read only after the synchronized Gray write pointer shows them written"

# Committed hand-off views, which make r14-views-update copies from the hand-off that make r14-handoff builds
[[rebuilt]]
committed = "views/release-1.4/vitrel_dem.lef"
built = "$release_dir/handoff/vitrel_dem.lef"

[[rebuilt]]
committed = "views/release-1.4/vitrel_dem_*.lib"
built = "$release_dir/handoff/vitrel_dem_*.lib"

[[rebuilt]]
committed = "views/release-1.4/vitrel_dem_*.sdc"
built = "$release_dir/handoff/vitrel_dem_*.sdc"

[[rebuilt]]
committed = "views/release-1.4/vitrel_dem_scan_chains.txt"
built = "$release_dir/handoff/vitrel_dem_scan_chains.txt"
