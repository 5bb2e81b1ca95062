# Registers that the blanking patch adds or whose next state it changes,
# found by eco/eco_cones.py --write-registers (generated, do not edit)
g_peak[0].u_peak_lane.ambient[18]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[19]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[20]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[21]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[22]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[23]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[24]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[25]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[26]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.ambient[27]$_DFF_PN0_        changed
g_peak[0].u_peak_lane.at_blank$_DFF_PN0_           new
g_peak[0].u_peak_lane.even[0]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[10]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[11]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[12]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[13]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[14]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[15]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[16]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[17]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[18]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[19]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[1]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[20]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[21]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[22]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[23]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[24]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[25]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[26]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[27]$_DFFE_PN0P_         changed
g_peak[0].u_peak_lane.even[2]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[3]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[4]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[5]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[6]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[7]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[8]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.even[9]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.limit[0]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[1]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[2]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[3]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[4]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[5]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[6]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[7]$_DFF_PN0_           new
g_peak[0].u_peak_lane.limit[8]$_DFF_PN0_           new
g_peak[0].u_peak_lane.odd[0]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[10]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[11]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[12]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[13]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[14]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[15]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[16]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[17]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[18]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[19]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[1]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[20]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[21]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[22]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[23]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[24]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[25]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[26]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[27]$_DFFE_PN0P_          changed
g_peak[0].u_peak_lane.odd[2]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[3]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[4]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[5]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[6]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[7]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[8]$_DFFE_PN0P_           changed
g_peak[0].u_peak_lane.odd[9]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.ambient[18]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[19]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[20]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[21]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[22]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[23]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[24]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[25]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[26]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.ambient[27]$_DFF_PN0_        changed
g_peak[1].u_peak_lane.at_blank$_DFF_PN0_           new
g_peak[1].u_peak_lane.even[0]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[10]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[11]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[12]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[13]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[14]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[15]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[16]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[17]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[18]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[19]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[1]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[20]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[21]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[22]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[23]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[24]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[25]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[26]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[27]$_DFFE_PN0P_         changed
g_peak[1].u_peak_lane.even[2]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[3]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[4]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[5]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[6]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[7]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[8]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.even[9]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.limit[0]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[1]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[2]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[3]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[4]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[5]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[6]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[7]$_DFF_PN0_           new
g_peak[1].u_peak_lane.limit[8]$_DFF_PN0_           new
g_peak[1].u_peak_lane.odd[0]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[10]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[11]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[12]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[13]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[14]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[15]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[16]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[17]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[18]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[19]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[1]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[20]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[21]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[22]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[23]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[24]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[25]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[26]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[27]$_DFFE_PN0P_          changed
g_peak[1].u_peak_lane.odd[2]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[3]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[4]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[5]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[6]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[7]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[8]$_DFFE_PN0P_           changed
g_peak[1].u_peak_lane.odd[9]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.ambient[18]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[19]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[20]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[21]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[22]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[23]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[24]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[25]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[26]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.ambient[27]$_DFF_PN0_        changed
g_peak[2].u_peak_lane.at_blank$_DFF_PN0_           new
g_peak[2].u_peak_lane.even[0]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[10]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[11]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[12]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[13]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[14]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[15]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[16]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[17]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[18]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[19]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[1]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[20]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[21]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[22]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[23]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[24]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[25]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[26]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[27]$_DFFE_PN0P_         changed
g_peak[2].u_peak_lane.even[2]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[3]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[4]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[5]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[6]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[7]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[8]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.even[9]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.limit[0]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[1]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[2]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[3]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[4]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[5]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[6]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[7]$_DFF_PN0_           new
g_peak[2].u_peak_lane.limit[8]$_DFF_PN0_           new
g_peak[2].u_peak_lane.odd[0]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[10]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[11]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[12]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[13]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[14]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[15]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[16]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[17]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[18]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[19]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[1]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[20]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[21]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[22]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[23]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[24]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[25]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[26]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[27]$_DFFE_PN0P_          changed
g_peak[2].u_peak_lane.odd[2]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[3]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[4]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[5]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[6]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[7]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[8]$_DFFE_PN0P_           changed
g_peak[2].u_peak_lane.odd[9]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.ambient[18]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[19]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[20]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[21]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[22]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[23]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[24]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[25]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[26]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.ambient[27]$_DFF_PN0_        changed
g_peak[3].u_peak_lane.at_blank$_DFF_PN0_           new
g_peak[3].u_peak_lane.even[0]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[10]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[11]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[12]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[13]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[14]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[15]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[16]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[17]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[18]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[19]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[1]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[20]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[21]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[22]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[23]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[24]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[25]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[26]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[27]$_DFFE_PN0P_         changed
g_peak[3].u_peak_lane.even[2]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[3]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[4]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[5]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[6]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[7]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[8]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.even[9]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.limit[0]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[1]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[2]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[3]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[4]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[5]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[6]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[7]$_DFF_PN0_           new
g_peak[3].u_peak_lane.limit[8]$_DFF_PN0_           new
g_peak[3].u_peak_lane.odd[0]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[10]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[11]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[12]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[13]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[14]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[15]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[16]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[17]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[18]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[19]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[1]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[20]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[21]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[22]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[23]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[24]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[25]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[26]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[27]$_DFFE_PN0P_          changed
g_peak[3].u_peak_lane.odd[2]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[3]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[4]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[5]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[6]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[7]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[8]$_DFFE_PN0P_           changed
g_peak[3].u_peak_lane.odd[9]$_DFFE_PN0P_           changed
u_fit.edge_held$_DFFE_PN0P_                        changed
u_fit.u_divider.quotient[0]$_DFFE_PN0P_            changed
u_frame_copy.copy_blank[0]$_DFF_PN0_               new
u_frame_copy.copy_blank[1]$_DFF_PN0_               new
u_frame_copy.copy_blank[2]$_DFF_PN0_               new
u_frame_copy.copy_blank[3]$_DFF_PN0_               new
u_frame_copy.copy_blank[4]$_DFF_PN0_               new
u_frame_copy.copy_blank[5]$_DFF_PN0_               new
u_frame_copy.copy_blank[6]$_DFF_PN0_               new
u_frame_copy.copy_blank[7]$_DFF_PN0_               new
u_frame_copy.copy_blank[8]$_DFF_PN0_               new
u_regfile.blank[0]$_DFFE_PN0P_                     new
u_regfile.blank[1]$_DFFE_PN0P_                     new
u_regfile.blank[2]$_DFFE_PN0P_                     new
u_regfile.blank[3]$_DFFE_PN0P_                     new
u_regfile.blank[4]$_DFFE_PN0P_                     new
u_regfile.blank[5]$_DFFE_PN0P_                     new
u_regfile.blank[6]$_DFFE_PN0P_                     new
u_regfile.blank[7]$_DFFE_PN0P_                     new
u_regfile.blank[8]$_DFFE_PN0P_                     new
u_regfile.read_data[0]$_DFF_P_                     changed
u_regfile.read_data[1]$_DFF_P_                     changed
u_regfile.read_data[2]$_DFF_P_                     changed
u_regfile.read_data[3]$_DFF_P_                     changed
u_regfile.read_data[4]$_DFF_P_                     changed
u_regfile.read_data[5]$_DFF_P_                     changed
u_regfile.read_data[6]$_DFF_P_                     changed
u_regfile.read_data[7]$_DFF_P_                     changed
u_regfile.read_data[8]$_DFF_P_                     changed
