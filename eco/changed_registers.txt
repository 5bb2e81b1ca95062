# Registers that the blanking patch adds or whose fan-in it changes
# instance after synthesis, then the reason
g_peak[0].u_peak_lane.best[0]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[1]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[2]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[3]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[4]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[5]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[6]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[7]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[8]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[9]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[10]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[11]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[12]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[13]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[14]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[15]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[16]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[17]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[18]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[19]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[20]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[21]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[22]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[23]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[24]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[25]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[26]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best[27]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[0]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[1]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[2]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[3]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[4]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[5]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[6]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[7]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_bin[8]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[0].u_peak_lane.best_below[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_below[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.best_above[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[0].u_peak_lane.above_pending$_DFF_PN0_     changed: loads at the start pair
g_peak[0].u_peak_lane.at_blank$_DFF_PN0_          new: peak on BLANK > 0, hand-over register on the lane's u_hold_gate clock
g_peak[1].u_peak_lane.best[0]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[1]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[2]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[3]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[4]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[5]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[6]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[7]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[8]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[9]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[10]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[11]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[12]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[13]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[14]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[15]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[16]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[17]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[18]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[19]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[20]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[21]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[22]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[23]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[24]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[25]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[26]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best[27]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[0]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[1]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[2]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[3]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[4]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[5]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[6]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[7]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_bin[8]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[1].u_peak_lane.best_below[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_below[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.best_above[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[1].u_peak_lane.above_pending$_DFF_PN0_     changed: loads at the start pair
g_peak[1].u_peak_lane.at_blank$_DFF_PN0_          new: peak on BLANK > 0, hand-over register on the lane's u_hold_gate clock
g_peak[2].u_peak_lane.best[0]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[1]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[2]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[3]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[4]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[5]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[6]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[7]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[8]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[9]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[10]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[11]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[12]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[13]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[14]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[15]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[16]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[17]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[18]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[19]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[20]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[21]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[22]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[23]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[24]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[25]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[26]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best[27]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[0]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[1]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[2]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[3]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[4]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[5]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[6]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[7]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_bin[8]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[2].u_peak_lane.best_below[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_below[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.best_above[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[2].u_peak_lane.above_pending$_DFF_PN0_     changed: loads at the start pair
g_peak[2].u_peak_lane.at_blank$_DFF_PN0_          new: peak on BLANK > 0, hand-over register on the lane's u_hold_gate clock
g_peak[3].u_peak_lane.best[0]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[1]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[2]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[3]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[4]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[5]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[6]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[7]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[8]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[9]$_DFFE_PN0P_         changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[10]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[11]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[12]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[13]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[14]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[15]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[16]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[17]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[18]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[19]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[20]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[21]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[22]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[23]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[24]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[25]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[26]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best[27]$_DFFE_PN0P_        changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[0]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[1]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[2]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[3]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[4]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[5]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[6]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[7]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_bin[8]$_DFFE_PN0P_     changed: search starts at BLANK, an odd start pair takes its odd bin
g_peak[3].u_peak_lane.best_below[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_below[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[0]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[1]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[2]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[3]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[4]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[5]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[6]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[7]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[8]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[9]$_DFFE_PN0P_   changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[10]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[11]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[12]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[13]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[14]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[15]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[16]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[17]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[18]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[19]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[20]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[21]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[22]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[23]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[24]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[25]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[26]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.best_above[27]$_DFFE_PN0P_  changed: loads at the start pair
g_peak[3].u_peak_lane.above_pending$_DFF_PN0_     changed: loads at the start pair
g_peak[3].u_peak_lane.at_blank$_DFF_PN0_          new: peak on BLANK > 0, hand-over register on the lane's u_hold_gate clock
u_fit.u_divider.quotient[0]$_DFFE_PN0P_           changed: takes 0 at a peak on BLANK, so the offset is 0
u_fit.edge_held$_DFFE_PN0P_                       changed: edge flag includes the lane's at_blank
u_regfile.blank[0]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[1]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[2]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[3]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[4]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[5]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[6]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[7]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.blank[8]$_DFFE_PN0P_                    new: register BLANK at 0x030, on clk_core without a clock gate
u_regfile.read_data[0]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[1]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[2]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[3]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[4]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[5]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[6]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[7]$_DFF_P_                    changed: reads BLANK back
u_regfile.read_data[8]$_DFF_P_                    changed: reads BLANK back
u_frame_copy.copy_blank[0]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[1]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[2]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[3]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[4]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[5]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[6]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[7]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
u_frame_copy.copy_blank[8]$_DFF_PN0_              new: frame copy of BLANK, on the u_frame_copy.u_gate clock
