# Written by eco/write_frozen.py from the base's and the ECO revision's routed DEFs; edit the script, not this file.
# 326 moved pins, 4 pins with a new west neighbour, 1111 moved cells, 145 removed cells, 305 registers with rewritten logic.

[frozen]
start = "build/sas_link/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tp_eg2_conn[0]", "tp_eg2_conn[1]", "tp_eg2_conn[2]", "tp_eg2_conn[3]", "tp_eg2_credit[0]", "tp_eg2_credit[10]", "tp_eg2_credit[11]", "tp_eg2_credit[12]", "tp_eg2_credit[13]", "tp_eg2_credit[14]", "tp_eg2_credit[15]", "tp_eg2_credit[1]", "tp_eg2_credit[2]", "tp_eg2_credit[3]", "tp_eg2_credit[4]", "tp_eg2_credit[5]", "tp_eg2_credit[6]", "tp_eg2_credit[7]", "tp_eg2_credit[8]", "tp_eg2_credit[9]", "tp_eg2_data[0]", "tp_eg2_data[10]", "tp_eg2_data[11]", "tp_eg2_data[12]", "tp_eg2_data[13]", "tp_eg2_data[14]", "tp_eg2_data[15]", "tp_eg2_data[16]", "tp_eg2_data[17]", "tp_eg2_data[18]", "tp_eg2_data[19]", "tp_eg2_data[1]", "tp_eg2_data[20]", "tp_eg2_data[21]", "tp_eg2_data[22]", "tp_eg2_data[23]", "tp_eg2_data[24]", "tp_eg2_data[25]", "tp_eg2_data[26]", "tp_eg2_data[27]", "tp_eg2_data[28]", "tp_eg2_data[29]", "tp_eg2_data[2]", "tp_eg2_data[30]", "tp_eg2_data[31]", "tp_eg2_data[32]", "tp_eg2_data[33]", "tp_eg2_data[34]", "tp_eg2_data[35]", "tp_eg2_data[36]", "tp_eg2_data[37]", "tp_eg2_data[38]", "tp_eg2_data[39]", "tp_eg2_data[3]", "tp_eg2_data[40]", "tp_eg2_data[41]", "tp_eg2_data[42]", "tp_eg2_data[43]", "tp_eg2_data[44]", "tp_eg2_data[45]", "tp_eg2_data[46]", "tp_eg2_data[47]", "tp_eg2_data[48]", "tp_eg2_data[49]", "tp_eg2_data[4]", "tp_eg2_data[50]", "tp_eg2_data[51]", "tp_eg2_data[52]", "tp_eg2_data[53]", "tp_eg2_data[54]", "tp_eg2_data[55]", "tp_eg2_data[56]", "tp_eg2_data[57]", "tp_eg2_data[58]", "tp_eg2_data[59]", "tp_eg2_data[5]", "tp_eg2_data[60]", "tp_eg2_data[61]", "tp_eg2_data[62]", "tp_eg2_data[63]", "tp_eg2_data[6]", "tp_eg2_data[7]", "tp_eg2_data[8]", "tp_eg2_data[9]", "tp_eg2_eof", "tp_eg2_half", "tp_eg2_ready", "tp_eg2_sof", "tp_eg2_valid", "tp_eg3_conn[0]", "tp_eg3_conn[1]", "tp_eg3_conn[2]", "tp_eg3_conn[3]", "tp_eg3_credit[0]", "tp_eg3_credit[10]", "tp_eg3_credit[11]", "tp_eg3_credit[12]", "tp_eg3_credit[13]", "tp_eg3_credit[14]", "tp_eg3_credit[15]", "tp_eg3_credit[1]", "tp_eg3_credit[2]", "tp_eg3_credit[3]", "tp_eg3_credit[4]", "tp_eg3_credit[5]", "tp_eg3_credit[6]", "tp_eg3_credit[7]", "tp_eg3_credit[8]", "tp_eg3_credit[9]", "tp_eg3_data[0]", "tp_eg3_data[10]", "tp_eg3_data[11]", "tp_eg3_data[12]", "tp_eg3_data[13]", "tp_eg3_data[14]", "tp_eg3_data[15]", "tp_eg3_data[16]", "tp_eg3_data[17]", "tp_eg3_data[18]", "tp_eg3_data[19]", "tp_eg3_data[1]", "tp_eg3_data[20]", "tp_eg3_data[21]", "tp_eg3_data[22]", "tp_eg3_data[23]", "tp_eg3_data[24]", "tp_eg3_data[25]", "tp_eg3_data[26]", "tp_eg3_data[27]", "tp_eg3_data[28]", "tp_eg3_data[29]", "tp_eg3_data[2]", "tp_eg3_data[30]", "tp_eg3_data[31]", "tp_eg3_data[32]", "tp_eg3_data[33]", "tp_eg3_data[34]", "tp_eg3_data[35]", "tp_eg3_data[36]", "tp_eg3_data[37]", "tp_eg3_data[38]", "tp_eg3_data[39]", "tp_eg3_data[3]", "tp_eg3_data[40]", "tp_eg3_data[41]", "tp_eg3_data[42]", "tp_eg3_data[43]", "tp_eg3_data[44]", "tp_eg3_data[45]", "tp_eg3_data[46]", "tp_eg3_data[47]", "tp_eg3_data[48]", "tp_eg3_data[49]", "tp_eg3_data[4]", "tp_eg3_data[50]", "tp_eg3_data[51]", "tp_eg3_data[52]", "tp_eg3_data[53]", "tp_eg3_data[54]", "tp_eg3_data[55]", "tp_eg3_data[56]", "tp_eg3_data[57]", "tp_eg3_data[58]", "tp_eg3_data[59]", "tp_eg3_data[5]", "tp_eg3_data[60]", "tp_eg3_data[61]", "tp_eg3_data[62]", "tp_eg3_data[63]", "tp_eg3_data[6]", "tp_eg3_data[7]", "tp_eg3_data[8]", "tp_eg3_data[9]", "tp_eg3_eof", "tp_eg3_half", "tp_eg3_ready", "tp_eg3_sof", "tp_eg3_valid", "tp_in2_conn[0]", "tp_in2_conn[1]", "tp_in2_conn[2]", "tp_in2_conn[3]", "tp_in2_data[0]", "tp_in2_data[10]", "tp_in2_data[11]", "tp_in2_data[12]", "tp_in2_data[13]", "tp_in2_data[14]", "tp_in2_data[15]", "tp_in2_data[16]", "tp_in2_data[17]", "tp_in2_data[18]", "tp_in2_data[19]", "tp_in2_data[1]", "tp_in2_data[20]", "tp_in2_data[21]", "tp_in2_data[22]", "tp_in2_data[23]", "tp_in2_data[24]", "tp_in2_data[25]", "tp_in2_data[26]", "tp_in2_data[27]", "tp_in2_data[28]", "tp_in2_data[29]", "tp_in2_data[2]", "tp_in2_data[30]", "tp_in2_data[31]", "tp_in2_data[32]", "tp_in2_data[33]", "tp_in2_data[34]", "tp_in2_data[35]", "tp_in2_data[36]", "tp_in2_data[37]", "tp_in2_data[38]", "tp_in2_data[39]", "tp_in2_data[3]", "tp_in2_data[40]", "tp_in2_data[41]", "tp_in2_data[42]", "tp_in2_data[43]", "tp_in2_data[44]", "tp_in2_data[45]", "tp_in2_data[46]", "tp_in2_data[47]", "tp_in2_data[48]", "tp_in2_data[49]", "tp_in2_data[4]", "tp_in2_data[50]", "tp_in2_data[51]", "tp_in2_data[52]", "tp_in2_data[53]", "tp_in2_data[54]", "tp_in2_data[55]", "tp_in2_data[56]", "tp_in2_data[57]", "tp_in2_data[58]", "tp_in2_data[59]", "tp_in2_data[5]", "tp_in2_data[60]", "tp_in2_data[61]", "tp_in2_data[62]", "tp_in2_data[63]", "tp_in2_data[6]", "tp_in2_data[7]", "tp_in2_data[8]", "tp_in2_data[9]", "tp_in2_eof", "tp_in2_err", "tp_in2_half", "tp_in2_ready", "tp_in2_sof", "tp_in2_valid", "tp_in3_conn[0]", "tp_in3_conn[1]", "tp_in3_conn[2]", "tp_in3_conn[3]", "tp_in3_data[0]", "tp_in3_data[10]", "tp_in3_data[11]", "tp_in3_data[12]", "tp_in3_data[13]", "tp_in3_data[14]", "tp_in3_data[15]", "tp_in3_data[16]", "tp_in3_data[17]", "tp_in3_data[18]", "tp_in3_data[19]", "tp_in3_data[1]", "tp_in3_data[20]", "tp_in3_data[21]", "tp_in3_data[22]", "tp_in3_data[23]", "tp_in3_data[24]", "tp_in3_data[25]", "tp_in3_data[26]", "tp_in3_data[27]", "tp_in3_data[28]", "tp_in3_data[29]", "tp_in3_data[2]", "tp_in3_data[30]", "tp_in3_data[31]", "tp_in3_data[32]", "tp_in3_data[33]", "tp_in3_data[34]", "tp_in3_data[35]", "tp_in3_data[36]", "tp_in3_data[37]", "tp_in3_data[38]", "tp_in3_data[39]", "tp_in3_data[3]", "tp_in3_data[40]", "tp_in3_data[41]", "tp_in3_data[42]", "tp_in3_data[43]", "tp_in3_data[44]", "tp_in3_data[45]", "tp_in3_data[46]", "tp_in3_data[47]", "tp_in3_data[48]", "tp_in3_data[49]", "tp_in3_data[4]", "tp_in3_data[50]", "tp_in3_data[51]", "tp_in3_data[52]", "tp_in3_data[53]", "tp_in3_data[54]", "tp_in3_data[55]", "tp_in3_data[56]", "tp_in3_data[57]", "tp_in3_data[58]", "tp_in3_data[59]", "tp_in3_data[5]", "tp_in3_data[60]", "tp_in3_data[61]", "tp_in3_data[62]", "tp_in3_data[63]", "tp_in3_data[6]", "tp_in3_data[7]", "tp_in3_data[8]", "tp_in3_data[9]", "tp_in3_eof", "tp_in3_err", "tp_in3_half", "tp_in3_ready", "tp_in3_sof", "tp_in3_valid", "ahb_haddr[0]", "core_clk", "sd_tx_data[120]", "sd_tx_data[40]", "_36833_", "_36851_", "_36854_", "_36864_", "_36869_", "_36870_", "_36871_", "_36872_", "_36873_", "_36883_", "_36884_", "_36886_", "_36887_", "_36891_", "_36895_", "_36903_", "_36916_", "_36923_", "_36928_", "_36951_", "_36960_", "_36961_", "_36963_", "_36964_", "_36965_", "_36966_", "_36968_", "_36970_", "_36971_", "_36973_", "_36974_", "_36975_", "_36977_", "_36978_", "_36979_", "_36980_", "_36981_", "_36982_", "_36983_", "_36984_", "_36986_", "_36987_", "_36989_", "_36990_", "_36993_", "_36995_", "_36997_", "_36998_", "_37001_", "_37003_", "_37004_", "_37005_", "_37006_", "_37007_", "_37010_", "_37012_", "_37015_", "_37016_", "_37017_", "_37020_", "_37022_", "_37023_", "_37024_", "_37025_", "_37026_", "_37032_", "_37034_", "_37036_", "_37038_", "_37039_", "_37040_", "_37041_", "_37043_", "_37044_", "_37046_", "_37047_", "_37048_", "_37051_", "_37053_", "_37058_", "_37062_", "_37074_", "_37081_", "_37085_", "_37090_", "_37091_", "_37092_", "_37093_", "_37096_", "_37097_", "_37103_", "_37114_", "_37119_", "_37122_", "_37130_", "_37131_", "_37133_", "_37137_", "_37957_", "_37959_", "_37967_", "_38715_", "_38734_", "_40534_", "_40535_", "_49640_", "_49651_", "_49907_", "_49963_", "_53488_", "_53610_", "_54640_", "_54641_", "_54997_", "_55075_", "_55130_", "_55456_", "_55457_", "_55479_", "_55609_", "_55636_", "_55692_", "_55703_", "_55747_", "_55769_", "_55813_", "_55826_", "_55892_", "_55914_", "_55991_", "_56428_", "_56432_", "_56445_", "_56473_", "_56475_", "_56477_", "_56479_", "_57338_", "_58536_", "_59238_", "_59957_", "_62718_", "_62723_", "_62728_", "_62736_", "_62739_", "_62742_", "_62752_", "hold11772", "hold11908", "hold11909", "hold11911", "hold11912", "hold11913", "hold12390", "hold12415", "hold12503", "hold12548", "hold12554", "hold12630", "hold13086", "hold13087", "hold13088", "hold13089", "hold13091", "hold13093", "hold13095", "hold13097", "hold13098", "hold13099", "hold13100", "hold13101", "hold13102", "hold13103", "hold13104", "hold13105", "hold13107", "hold13109", "hold13111", "hold13113", "hold13115", "hold13116", "hold13117", "hold13118", "hold13119", "hold13123", "hold13125", "hold13127", "hold13129", "hold13130", "hold13131", "hold13132", "hold13133", "hold13134", "hold13135", "hold13137", "hold13139", "hold13140", "hold13141", "hold13143", "hold13145", "hold13147", "hold13149", "hold13151", "hold13153", "hold13155", "hold13157", "hold13159", "hold13161", "hold13165", "hold13168", "hold13250", "hold13252", "hold13253", "hold13256", "hold13258", "hold13260", "hold13262", "hold13264", "hold13266", "hold13268", "hold13269", "hold13270", "hold13272", "hold13274", "hold13276", "hold13278", "hold13280", "hold13281", "hold13282", "hold13283", "hold13284", "hold13286", "hold13288", "hold13290", "hold13291", "hold13292", "hold13294", "hold13295", "hold13296", "hold13297", "hold13298", "hold13300", "hold13302", "hold13304", "hold13306", "hold13308", "hold13310", "hold13311", "hold13312", "hold13314", "hold13316", "hold13318", "hold13320", "hold13321", "hold13326", "hold13327", "hold13328", "hold13331", "hold13332", "hold13333", "hold13338", "hold13339", "hold13343", "hold13345", "hold13346", "hold13351", "hold13353", "hold13354", "hold13355", "hold13359", "hold13362", "hold13365", "hold13366", "hold13373", "hold13375", "hold13376", "hold13379", "hold13394", "hold13404", "hold13419", "hold13420", "hold13437", "hold13441", "hold13447", "hold13455", "hold13458", "hold13533", "hold13541", "hold13543", "hold13579", "hold13666", "hold31642", "hold31644", "hold31645", "hold31646", "hold31648", "hold31651", "hold31654", "hold31655", "hold31656", "hold31657", "hold31658", "hold31660", "hold31662", "hold31666", "hold31677", "hold31680", "hold31681", "hold31682", "hold31685", "hold31691", "hold31692", "hold31716", "hold31721", "hold31722", "hold31735", "hold31740", "hold31743", "hold31745", "hold31758", "hold31764", "hold31765", "hold31767", "hold31842", "hold32352", "hold32659", "hold32671", "hold32678", "hold32681", "hold32689", "hold32694", "hold32695", "hold32703", "hold32710", "hold32822", "hold33271", "hold33464", "hold33684", "hold33706", "hold33775", "hold33840", "input35", "input385", "input386", "input388", "input395", "input423", "input447", "input457", "input458", "input459", "input460", "input525", "input526", "input527", "input528", "input529", "input530", "input531", "input532", "input535", "input536", "input537", "input539", "input544", "input548", "input549", "input550", "input552", "input553", "input555", "input557", "input559", "input560", "input564", "input567", "input568", "input569", "input570", "input572", "input573", "input576", "input581", "input583", "input587", "input589", "input594", "input595", "input598", "input599", "input600", "input606", "input610", "input611", "input614", "input625", "input626", "input628", "input629", "input631", "input639", "input640", "input644", "input646", "input648", "input649", "input650", "input652", "input653", "input655", "input656", "input663", "input664", "input665", "input669", "input672", "input674", "input675", "input676", "load_slew13678", "load_slew13757", "load_slew13765", "load_slew13784", "load_slew13792", "load_slew13797", "load_slew13799", "load_slew13800", "load_slew13801", "load_slew13802", "load_slew13803", "load_slew13804", "load_slew13805", "load_slew13806", "load_slew13807", "load_slew13808", "load_slew13809", "load_slew13810", "load_slew13811", "load_slew13812", "load_slew13813", "load_slew13814", "load_slew13815", "load_slew13816", "load_slew13817", "load_slew13818", "load_slew13819", "load_slew13820", "load_slew13821", "load_slew13822", "load_slew13823", "load_slew13824", "load_slew13825", "load_slew13826", "load_slew13827", "load_slew13828", "load_slew13829", "load_slew13830", "load_slew13831", "load_slew13832", "load_slew13833", "load_slew13834", "load_slew13835", "load_slew13836", "load_slew13837", "load_slew13838", "load_slew13839", "load_slew13840", "load_slew13841", "load_slew13843", "load_slew13844", "load_slew13845", "load_slew13846", "load_slew13847", "load_slew13848", "load_slew13849", "load_slew13850", "load_slew13851", "load_slew13852", "load_slew13853", "load_slew13855", "load_slew13856", "load_slew13857", "load_slew13858", "load_slew13859", "load_slew13860", "load_slew13861", "load_slew13862", "load_slew13863", "load_slew13864", "load_slew13865", "load_slew13867", "load_slew13868", "load_slew13869", "load_slew13870", "load_slew13871", "load_slew13872", "load_slew13873", "load_slew13874", "load_slew13876", "load_slew13877", "load_slew13878", "load_slew13879", "load_slew13880", "load_slew13881", "load_slew13882", "load_slew13883", "load_slew13884", "load_slew13885", "load_slew13886", "load_slew13887", "load_slew13888", "load_slew13985", "load_slew13987", "load_slew14000", "load_slew14007", "load_slew14009", "load_slew14012", "load_slew14013", "load_slew14014", "load_slew14015", "load_slew14016", "load_slew14017", "load_slew14107", "load_slew14131", "load_slew14132", "load_slew14133", "load_slew14174", "load_slew14175", "load_slew14176", "load_slew14177", "load_slew14180", "load_slew14182", "load_slew14192", "load_slew14193", "load_slew14194", "load_slew14197", "load_slew14202", "load_slew14207", "load_slew14208", "load_slew14215", "load_slew14220", "load_slew14227", "load_slew14229", "load_slew14231", "load_slew14234", "load_slew14235", "load_slew14236", "load_slew14242", "load_slew14353", "load_slew14369", "load_slew16065", "load_slew16093", "load_slew16124", "load_slew16637", "load_slew17006", "load_slew17144", "load_slew17336", "load_slew17562", "load_slew17563", "load_slew17564", "load_slew18605", "load_slew18611", "load_slew18829", "load_slew18830", "load_slew18832", "load_slew18834", "load_slew18838", "load_slew18846", "load_slew18850", "load_slew18853", "load_slew18858", "load_slew18861", "load_slew18862", "load_slew18863", "load_slew18864", "load_slew18865", "load_slew18868", "load_slew18870", "load_slew18875", "load_slew18880", "load_slew18881", "load_slew18883", "load_slew18885", "load_slew18950", "load_slew18951", "load_slew18954", "load_slew18961", "load_slew18962", "load_slew18978", "load_slew18985", "load_slew21015", "load_slew21021", "load_slew21051", "load_slew21052", "load_slew21053", "load_slew21054", "load_slew21318", "load_slew21322", "load_slew21324", "load_slew21325", "load_slew21332", "load_slew21337", "load_slew21338", "load_slew21340", "load_slew21342", "load_slew21343", "load_slew21345", "load_slew21346", "load_slew21348", "load_slew21353", "load_slew21355", "load_slew21356", "load_slew21360", "load_slew21361", "load_slew21362", "load_slew21363", "load_slew21364", "load_slew21365", "load_slew21370", "load_slew21373", "load_slew21374", "load_slew21375", "load_slew21377", "load_slew21378", "load_slew21380", "load_slew21381", "load_slew21386", "load_slew21387", "load_slew21389", "load_slew21390", "load_slew21394", "load_slew21396", "load_slew21402", "load_slew21403", "load_slew21404", "load_slew21408", "load_slew21410", "load_slew21412", "load_slew21418", "load_slew21419", "load_slew21421", "load_slew21422", "load_slew21423", "load_slew21424", "load_slew21425", "load_slew21428", "load_slew21430", "load_slew21431", "load_slew21434", "load_slew21435", "load_slew21456", "load_slew21457", "load_slew22568", "load_slew22569", "load_slew22995", "load_slew22996", "load_slew23001", "load_slew23007", "load_slew23064", "load_slew23078", "load_slew23374", "load_slew23414", "load_slew23809", "load_slew24277", "load_slew24278", "load_slew24279", "load_slew24356", "load_slew24614", "load_slew24784", "load_slew25002", "load_slew25003", "load_slew25007", "load_slew25009", "load_slew25089", "load_slew25164", "load_slew25492", "load_slew25529", "load_slew25892", "load_slew25897", "load_slew25898", "load_slew25901", "load_slew25903", "load_slew25905", "load_slew25913", "load_slew25915", "load_slew25917", "load_slew25920", "load_slew25926", "load_slew26196", "load_slew26809", "load_slew26836", "load_slew27301", "load_slew27445", "load_slew27449", "load_slew27454", "load_slew27457", "load_slew27475", "load_slew27476", "load_slew27489", "load_slew27490", "load_slew27492", "load_slew27493", "load_slew28059", "load_slew28061", "load_slew28117", "load_slew28125", "load_slew28172", "load_slew28550", "load_slew28585", "load_slew28658", "load_slew28791", "load_slew28803", "load_slew28809", "load_slew28810", "load_slew28811", "load_slew28816", "load_slew28942", "load_slew28962", "load_slew28967", "load_slew28969", "load_slew28995", "load_slew28998", "load_slew29041", "load_slew29191", "load_slew29212", "load_slew29785", "load_slew41024", "max_length10084", "max_length10086", "output1051", "output1053", "output1065", "output1066", "output1068", "output1069", "output1072", "output1077", "output1081", "output1082", "output1083", "output1084", "output1085", "output1086", "output1087", "output1088", "output1089", "output1090", "output1091", "output1092", "output1093", "output1094", "output1095", "output1097", "output1098", "output1099", "output1100", "output1101", "output1102", "output1103", "output1104", "output1105", "output1106", "output1107", "output1108", "output1109", "output1110", "output1111", "output1112", "output1113", "output1114", "output1115", "output1117", "output1121", "output1123", "output1126", "output1130", "output1131", "output1133", "output1134", "output1142", "output1145", "output1149", "output1150", "output1151", "output1152", "output1154", "output1157", "output1158", "output1159", "output1161", "output1166", "output1173", "output1174", "output1176", "output1181", "output1185", "output1190", "output1191", "output1261", "output1262", "output1263", "output1264", "output1265", "output1266", "output1267", "output1268", "output1269", "output1270", "output1271", "output1272", "output1273", "output1274", "output1275", "output1276", "output1277", "output1278", "output1279", "output1280", "output1281", "output1282", "output1283", "output1284", "output1285", "output1286", "output1287", "output1288", "output1289", "output1290", "output1291", "output1292", "output1293", "output1294", "output1295", "output1296", "output1297", "output1298", "output1299", "output1300", "output1301", "output1302", "output1303", "output1304", "output1305", "output1306", "output1307", "output1308", "output1309", "output1310", "output1311", "output1312", "output1313", "output1314", "output1315", "output1316", "output1317", "output1318", "output1319", "output1320", "output1321", "output1322", "output1323", "output1324", "output1325", "output1326", "output1327", "output1328", "output1329", "output1330", "output1331", "output1332", "output1333", "output1334", "output1335", "output1336", "output1337", "output1338", "output1342", "output1346", "output1347", "output1364", "output1366", "output1373", "output1374", "output1380", "output1386", "output1392", "output1393", "output1396", "output1397", "output1398", "output1400", "output1404", "output1405", "output1407", "rebuffer10263", "rebuffer10413", "rebuffer10455", "rebuffer10939", "rebuffer10940", "rebuffer1412", "rebuffer1415", "rebuffer1417", "rebuffer1742", "rebuffer1743", "rebuffer1751", "rebuffer1752", "rebuffer1753", "rebuffer2065", "rebuffer2066", "rebuffer2068", "rebuffer2069", "rebuffer2070", "rebuffer2072", "rebuffer2073", "rebuffer2090", "rebuffer2092", "rebuffer2175", "rebuffer2203", "rebuffer2323", "rebuffer2445", "rebuffer34151", "rebuffer3459", "rebuffer3460", "rebuffer3462", "rebuffer3473", "rebuffer3477", "rebuffer3478", "rebuffer3483", "rebuffer3485", "rebuffer3486", "rebuffer4635", "rebuffer4636", "rebuffer4936", "rebuffer4939", "rebuffer4946", "rebuffer4947", "rebuffer4950", "rebuffer4956", "rebuffer4957", "rebuffer4963", "rebuffer4964", "rebuffer5172", "rebuffer5178", "rebuffer5860", "rebuffer6053", "rebuffer6100", "rebuffer6104", "rebuffer6106", "rebuffer6113", "rebuffer6115", "rebuffer6119", "rebuffer6130", "rebuffer6131", "rebuffer6132", "rebuffer6135", "rebuffer6136", "rebuffer6137", "rebuffer6138", "rebuffer6139", "rebuffer6140", "rebuffer6141", "rebuffer6142", "rebuffer6143", "rebuffer6147", "rebuffer6148", "rebuffer6149", "rebuffer6150", "rebuffer6151", "rebuffer6154", "rebuffer6157", "rebuffer6161", "rebuffer6162", "rebuffer6164", "rebuffer6169", "rebuffer6170", "rebuffer6180", "rebuffer6181", "rebuffer6182", "rebuffer6185", "rebuffer6186", "rebuffer6188", "rebuffer6192", "rebuffer6198", "rebuffer6199", "rebuffer6201", "rebuffer6202", "rebuffer6207", "rebuffer6214", "rebuffer6216", "rebuffer6217", "rebuffer6218", "rebuffer6221", "rebuffer6222", "rebuffer6223", "rebuffer6229", "rebuffer6230", "rebuffer6231", "rebuffer6233", "rebuffer6235", "rebuffer6237", "rebuffer6239", "rebuffer6240", "rebuffer6241", "rebuffer6242", "rebuffer6243", "rebuffer6245", "rebuffer6246", "rebuffer6247", "rebuffer6248", "rebuffer6249", "rebuffer6250", "rebuffer6251", "rebuffer6252", "rebuffer6253", "rebuffer6254", "rebuffer6255", "rebuffer6257", "rebuffer6258", "rebuffer6259", "rebuffer6260", "rebuffer6261", "rebuffer6262", "rebuffer6263", "rebuffer6264", "rebuffer6265", "rebuffer6266", "rebuffer6267", "rebuffer6269", "rebuffer6270", "rebuffer6271", "rebuffer6272", "rebuffer6273", "rebuffer6274", "rebuffer6275", "rebuffer6276", "rebuffer6277", "rebuffer6278", "rebuffer6279", "rebuffer6281", "rebuffer6282", "rebuffer6283", "rebuffer6284", "rebuffer6285", "rebuffer6286", "rebuffer6287", "rebuffer6288", "rebuffer6289", "rebuffer6290", "rebuffer6291", "rebuffer6292", "rebuffer6293", "rebuffer6294", "rebuffer6295", "rebuffer6296", "rebuffer6298", "rebuffer6299", "rebuffer6300", "rebuffer6301", "rebuffer6302", "rebuffer6303", "rebuffer6304", "rebuffer6940", "rebuffer8144", "rebuffer8147", "rebuffer8247", "rebuffer8499", "rebuffer8500", "rebuffer8501", "rebuffer8502", "rebuffer9008", "rebuffer9009", "rebuffer9965", "rebuffer9966", "rebuffer9967", "rebuffer9968", "remap11295", "remap34397", "u_port_map.g_in_channel[0].u_channel.tp_data[42]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_data[47]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_data[4]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_eof$_SDFFE_PP0P_", "u_port_map.g_in_channel[2].u_channel.tp_data[0]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[13]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[14]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[21]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[22]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[23]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[24]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[25]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[29]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[33]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[38]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[55]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[5]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[8]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_conn[2]$_SDFFE_PP0P_", "u_port_map.g_in_channel[3].u_channel.tp_data[17]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[2]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[56]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[9]$_DFFE_PP_", "u_port_map.u_credit.tp_eg_credit[14]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[15]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[18]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[21]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[22]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[31]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[38]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[47]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[7]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[9]$_SDFF_PP0_", "_37952_", "_37953_", "_37954_", "_37958_", "_40536_", "_40537_", "_40538_", "_40539_", "_55458_", "_55490_", "_55501_", "_55512_", "_55545_", "_55567_", "_55589_", "_55600_", "_55611_", "_55622_", "_55637_", "_55648_", "_55670_", "_55681_", "_55714_", "_55725_", "_55736_", "_55780_", "_55993_", "_56004_", "_56026_", "_56048_", "_56059_", "_56070_", "_56081_", "_56092_", "_56103_", "_56114_", "_56125_", "_56136_", "_56147_", "_56158_", "_56461_", "_56462_", "_56463_", "_56465_", "_56466_", "_56467_", "_56468_", "_56469_", "_56470_", "_56471_", "_56472_", "_58544_", "_58545_", "_58546_", "_58547_", "_58548_", "_59964_", "_59965_", "_59966_", "_59967_", "_59968_", "_60788_", "_62607_", "_62641_", "_62642_", "_62724_", "_62725_", "_62726_", "_62730_", "_62731_", "_62732_", "_62748_", "_62761_", "_62762_", "_62763_", "hold11776", "hold11777", "hold11783", "hold12132", "hold12186", "hold12631", "hold12632", "hold12637", "hold12638", "hold12639", "hold12640", "hold12643", "hold12644", "hold12653", "hold12654", "hold12655", "hold12656", "hold13067", "hold13079", "hold13080", "hold13121", "hold13122", "hold13367", "hold13378", "hold13492", "hold31629", "hold31630", "hold31678", "hold31694", "hold31762", "hold32123", "hold32124", "hold32484", "hold32516", "hold32578", "hold32639", "hold32701", "hold33156", "hold33179", "hold33185", "hold33195", "hold33345", "hold33595", "hold33719", "hold33751", "hold33761", "hold33765", "hold33767", "hold33768", "input387", "input601", "input602", "input603", "input607", "input615", "input671", "load_slew14004", "load_slew14008", "load_slew14010", "load_slew18831", "load_slew22176", "load_slew23184", "load_slew25305", "load_slew25306", "load_slew25737", "load_slew25738", "load_slew25739", "load_slew25743", "rebuffer3466", "rebuffer6427", "u_port_map.g_eg_channel[2].u_channel.data0[0]", "u_port_map.g_eg_channel[2].u_channel.data0[10]", "u_port_map.g_eg_channel[2].u_channel.data0[11]", "u_port_map.g_eg_channel[2].u_channel.data0[12]", "u_port_map.g_eg_channel[2].u_channel.data0[13]", "u_port_map.g_eg_channel[2].u_channel.data0[14]", "u_port_map.g_eg_channel[2].u_channel.data0[15]", "u_port_map.g_eg_channel[2].u_channel.data0[16]", "u_port_map.g_eg_channel[2].u_channel.data0[17]", "u_port_map.g_eg_channel[2].u_channel.data0[18]", "u_port_map.g_eg_channel[2].u_channel.data0[19]", "u_port_map.g_eg_channel[2].u_channel.data0[1]", "u_port_map.g_eg_channel[2].u_channel.data0[20]", "u_port_map.g_eg_channel[2].u_channel.data0[21]", "u_port_map.g_eg_channel[2].u_channel.data0[22]", "u_port_map.g_eg_channel[2].u_channel.data0[23]", "u_port_map.g_eg_channel[2].u_channel.data0[24]", "u_port_map.g_eg_channel[2].u_channel.data0[25]", "u_port_map.g_eg_channel[2].u_channel.data0[26]", "u_port_map.g_eg_channel[2].u_channel.data0[27]", "u_port_map.g_eg_channel[2].u_channel.data0[28]", "u_port_map.g_eg_channel[2].u_channel.data0[29]", "u_port_map.g_eg_channel[2].u_channel.data0[2]", "u_port_map.g_eg_channel[2].u_channel.data0[30]", "u_port_map.g_eg_channel[2].u_channel.data0[31]", "u_port_map.g_eg_channel[2].u_channel.data0[32]", "u_port_map.g_eg_channel[2].u_channel.data0[33]", "u_port_map.g_eg_channel[2].u_channel.data0[34]", "u_port_map.g_eg_channel[2].u_channel.data0[35]", "u_port_map.g_eg_channel[2].u_channel.data0[36]", "u_port_map.g_eg_channel[2].u_channel.data0[37]", "u_port_map.g_eg_channel[2].u_channel.data0[38]", "u_port_map.g_eg_channel[2].u_channel.data0[39]", "u_port_map.g_eg_channel[2].u_channel.data0[3]", "u_port_map.g_eg_channel[2].u_channel.data0[40]", "u_port_map.g_eg_channel[2].u_channel.data0[41]", "u_port_map.g_eg_channel[2].u_channel.data0[42]", "u_port_map.g_eg_channel[2].u_channel.data0[43]", "u_port_map.g_eg_channel[2].u_channel.data0[44]", "u_port_map.g_eg_channel[2].u_channel.data0[45]", "u_port_map.g_eg_channel[2].u_channel.data0[46]", "u_port_map.g_eg_channel[2].u_channel.data0[47]", "u_port_map.g_eg_channel[2].u_channel.data0[48]", "u_port_map.g_eg_channel[2].u_channel.data0[49]", "u_port_map.g_eg_channel[2].u_channel.data0[4]", "u_port_map.g_eg_channel[2].u_channel.data0[50]", "u_port_map.g_eg_channel[2].u_channel.data0[51]", "u_port_map.g_eg_channel[2].u_channel.data0[52]", "u_port_map.g_eg_channel[2].u_channel.data0[53]", "u_port_map.g_eg_channel[2].u_channel.data0[54]", "u_port_map.g_eg_channel[2].u_channel.data0[55]", "u_port_map.g_eg_channel[2].u_channel.data0[56]", "u_port_map.g_eg_channel[2].u_channel.data0[57]", "u_port_map.g_eg_channel[2].u_channel.data0[58]", "u_port_map.g_eg_channel[2].u_channel.data0[59]", "u_port_map.g_eg_channel[2].u_channel.data0[5]", "u_port_map.g_eg_channel[2].u_channel.data0[60]", "u_port_map.g_eg_channel[2].u_channel.data0[61]", "u_port_map.g_eg_channel[2].u_channel.data0[62]", "u_port_map.g_eg_channel[2].u_channel.data0[63]", "u_port_map.g_eg_channel[2].u_channel.data0[6]", "u_port_map.g_eg_channel[2].u_channel.data0[7]", "u_port_map.g_eg_channel[2].u_channel.data0[8]", "u_port_map.g_eg_channel[2].u_channel.data0[9]", "u_port_map.g_eg_channel[2].u_channel.data1[0]", "u_port_map.g_eg_channel[2].u_channel.data1[10]", "u_port_map.g_eg_channel[2].u_channel.data1[11]", "u_port_map.g_eg_channel[2].u_channel.data1[12]", "u_port_map.g_eg_channel[2].u_channel.data1[13]", "u_port_map.g_eg_channel[2].u_channel.data1[14]", "u_port_map.g_eg_channel[2].u_channel.data1[15]", "u_port_map.g_eg_channel[2].u_channel.data1[16]", "u_port_map.g_eg_channel[2].u_channel.data1[17]", "u_port_map.g_eg_channel[2].u_channel.data1[18]", "u_port_map.g_eg_channel[2].u_channel.data1[19]", "u_port_map.g_eg_channel[2].u_channel.data1[1]", "u_port_map.g_eg_channel[2].u_channel.data1[20]", "u_port_map.g_eg_channel[2].u_channel.data1[21]", "u_port_map.g_eg_channel[2].u_channel.data1[22]", "u_port_map.g_eg_channel[2].u_channel.data1[23]", "u_port_map.g_eg_channel[2].u_channel.data1[24]", "u_port_map.g_eg_channel[2].u_channel.data1[25]", "u_port_map.g_eg_channel[2].u_channel.data1[26]", "u_port_map.g_eg_channel[2].u_channel.data1[27]", "u_port_map.g_eg_channel[2].u_channel.data1[28]", "u_port_map.g_eg_channel[2].u_channel.data1[29]", "u_port_map.g_eg_channel[2].u_channel.data1[2]", "u_port_map.g_eg_channel[2].u_channel.data1[30]", "u_port_map.g_eg_channel[2].u_channel.data1[31]", "u_port_map.g_eg_channel[2].u_channel.data1[32]", "u_port_map.g_eg_channel[2].u_channel.data1[33]", "u_port_map.g_eg_channel[2].u_channel.data1[34]", "u_port_map.g_eg_channel[2].u_channel.data1[35]", "u_port_map.g_eg_channel[2].u_channel.data1[36]", "u_port_map.g_eg_channel[2].u_channel.data1[37]", "u_port_map.g_eg_channel[2].u_channel.data1[38]", "u_port_map.g_eg_channel[2].u_channel.data1[39]", "u_port_map.g_eg_channel[2].u_channel.data1[3]", "u_port_map.g_eg_channel[2].u_channel.data1[40]", "u_port_map.g_eg_channel[2].u_channel.data1[41]", "u_port_map.g_eg_channel[2].u_channel.data1[42]", "u_port_map.g_eg_channel[2].u_channel.data1[43]", "u_port_map.g_eg_channel[2].u_channel.data1[44]", "u_port_map.g_eg_channel[2].u_channel.data1[45]", "u_port_map.g_eg_channel[2].u_channel.data1[46]", "u_port_map.g_eg_channel[2].u_channel.data1[47]", "u_port_map.g_eg_channel[2].u_channel.data1[48]", "u_port_map.g_eg_channel[2].u_channel.data1[49]", "u_port_map.g_eg_channel[2].u_channel.data1[4]", "u_port_map.g_eg_channel[2].u_channel.data1[50]", "u_port_map.g_eg_channel[2].u_channel.data1[51]", "u_port_map.g_eg_channel[2].u_channel.data1[52]", "u_port_map.g_eg_channel[2].u_channel.data1[53]", "u_port_map.g_eg_channel[2].u_channel.data1[54]", "u_port_map.g_eg_channel[2].u_channel.data1[55]", "u_port_map.g_eg_channel[2].u_channel.data1[56]", "u_port_map.g_eg_channel[2].u_channel.data1[57]", "u_port_map.g_eg_channel[2].u_channel.data1[58]", "u_port_map.g_eg_channel[2].u_channel.data1[59]", "u_port_map.g_eg_channel[2].u_channel.data1[5]", "u_port_map.g_eg_channel[2].u_channel.data1[60]", "u_port_map.g_eg_channel[2].u_channel.data1[61]", "u_port_map.g_eg_channel[2].u_channel.data1[62]", "u_port_map.g_eg_channel[2].u_channel.data1[63]", "u_port_map.g_eg_channel[2].u_channel.data1[6]", "u_port_map.g_eg_channel[2].u_channel.data1[7]", "u_port_map.g_eg_channel[2].u_channel.data1[8]", "u_port_map.g_eg_channel[2].u_channel.data1[9]", "u_port_map.g_eg_channel[3].u_channel.data0[0]", "u_port_map.g_eg_channel[3].u_channel.data0[10]", "u_port_map.g_eg_channel[3].u_channel.data0[11]", "u_port_map.g_eg_channel[3].u_channel.data0[12]", "u_port_map.g_eg_channel[3].u_channel.data0[13]", "u_port_map.g_eg_channel[3].u_channel.data0[14]", "u_port_map.g_eg_channel[3].u_channel.data0[15]", "u_port_map.g_eg_channel[3].u_channel.data0[16]", "u_port_map.g_eg_channel[3].u_channel.data0[17]", "u_port_map.g_eg_channel[3].u_channel.data0[18]", "u_port_map.g_eg_channel[3].u_channel.data0[19]", "u_port_map.g_eg_channel[3].u_channel.data0[1]", "u_port_map.g_eg_channel[3].u_channel.data0[20]", "u_port_map.g_eg_channel[3].u_channel.data0[21]", "u_port_map.g_eg_channel[3].u_channel.data0[22]", "u_port_map.g_eg_channel[3].u_channel.data0[23]", "u_port_map.g_eg_channel[3].u_channel.data0[24]", "u_port_map.g_eg_channel[3].u_channel.data0[25]", "u_port_map.g_eg_channel[3].u_channel.data0[26]", "u_port_map.g_eg_channel[3].u_channel.data0[27]", "u_port_map.g_eg_channel[3].u_channel.data0[28]", "u_port_map.g_eg_channel[3].u_channel.data0[29]", "u_port_map.g_eg_channel[3].u_channel.data0[2]", "u_port_map.g_eg_channel[3].u_channel.data0[30]", "u_port_map.g_eg_channel[3].u_channel.data0[31]", "u_port_map.g_eg_channel[3].u_channel.data0[32]", "u_port_map.g_eg_channel[3].u_channel.data0[33]", "u_port_map.g_eg_channel[3].u_channel.data0[34]", "u_port_map.g_eg_channel[3].u_channel.data0[35]", "u_port_map.g_eg_channel[3].u_channel.data0[36]", "u_port_map.g_eg_channel[3].u_channel.data0[37]", "u_port_map.g_eg_channel[3].u_channel.data0[38]", "u_port_map.g_eg_channel[3].u_channel.data0[39]", "u_port_map.g_eg_channel[3].u_channel.data0[3]", "u_port_map.g_eg_channel[3].u_channel.data0[40]", "u_port_map.g_eg_channel[3].u_channel.data0[41]", "u_port_map.g_eg_channel[3].u_channel.data0[42]", "u_port_map.g_eg_channel[3].u_channel.data0[43]", "u_port_map.g_eg_channel[3].u_channel.data0[44]", "u_port_map.g_eg_channel[3].u_channel.data0[45]", "u_port_map.g_eg_channel[3].u_channel.data0[46]", "u_port_map.g_eg_channel[3].u_channel.data0[47]", "u_port_map.g_eg_channel[3].u_channel.data0[48]", "u_port_map.g_eg_channel[3].u_channel.data0[49]", "u_port_map.g_eg_channel[3].u_channel.data0[4]", "u_port_map.g_eg_channel[3].u_channel.data0[50]", "u_port_map.g_eg_channel[3].u_channel.data0[51]", "u_port_map.g_eg_channel[3].u_channel.data0[52]", "u_port_map.g_eg_channel[3].u_channel.data0[53]", "u_port_map.g_eg_channel[3].u_channel.data0[54]", "u_port_map.g_eg_channel[3].u_channel.data0[55]", "u_port_map.g_eg_channel[3].u_channel.data0[56]", "u_port_map.g_eg_channel[3].u_channel.data0[57]", "u_port_map.g_eg_channel[3].u_channel.data0[58]", "u_port_map.g_eg_channel[3].u_channel.data0[59]", "u_port_map.g_eg_channel[3].u_channel.data0[5]", "u_port_map.g_eg_channel[3].u_channel.data0[60]", "u_port_map.g_eg_channel[3].u_channel.data0[61]", "u_port_map.g_eg_channel[3].u_channel.data0[62]", "u_port_map.g_eg_channel[3].u_channel.data0[63]", "u_port_map.g_eg_channel[3].u_channel.data0[6]", "u_port_map.g_eg_channel[3].u_channel.data0[7]", "u_port_map.g_eg_channel[3].u_channel.data0[8]", "u_port_map.g_eg_channel[3].u_channel.data0[9]", "u_port_map.g_eg_channel[3].u_channel.data1[0]", "u_port_map.g_eg_channel[3].u_channel.data1[10]", "u_port_map.g_eg_channel[3].u_channel.data1[11]", "u_port_map.g_eg_channel[3].u_channel.data1[12]", "u_port_map.g_eg_channel[3].u_channel.data1[13]", "u_port_map.g_eg_channel[3].u_channel.data1[14]", "u_port_map.g_eg_channel[3].u_channel.data1[15]", "u_port_map.g_eg_channel[3].u_channel.data1[16]", "u_port_map.g_eg_channel[3].u_channel.data1[17]", "u_port_map.g_eg_channel[3].u_channel.data1[18]", "u_port_map.g_eg_channel[3].u_channel.data1[19]", "u_port_map.g_eg_channel[3].u_channel.data1[1]", "u_port_map.g_eg_channel[3].u_channel.data1[20]", "u_port_map.g_eg_channel[3].u_channel.data1[21]", "u_port_map.g_eg_channel[3].u_channel.data1[22]", "u_port_map.g_eg_channel[3].u_channel.data1[23]", "u_port_map.g_eg_channel[3].u_channel.data1[24]", "u_port_map.g_eg_channel[3].u_channel.data1[25]", "u_port_map.g_eg_channel[3].u_channel.data1[26]", "u_port_map.g_eg_channel[3].u_channel.data1[27]", "u_port_map.g_eg_channel[3].u_channel.data1[28]", "u_port_map.g_eg_channel[3].u_channel.data1[29]", "u_port_map.g_eg_channel[3].u_channel.data1[2]", "u_port_map.g_eg_channel[3].u_channel.data1[30]", "u_port_map.g_eg_channel[3].u_channel.data1[31]", "u_port_map.g_eg_channel[3].u_channel.data1[32]", "u_port_map.g_eg_channel[3].u_channel.data1[33]", "u_port_map.g_eg_channel[3].u_channel.data1[34]", "u_port_map.g_eg_channel[3].u_channel.data1[35]", "u_port_map.g_eg_channel[3].u_channel.data1[36]", "u_port_map.g_eg_channel[3].u_channel.data1[37]", "u_port_map.g_eg_channel[3].u_channel.data1[38]", "u_port_map.g_eg_channel[3].u_channel.data1[39]", "u_port_map.g_eg_channel[3].u_channel.data1[3]", "u_port_map.g_eg_channel[3].u_channel.data1[40]", "u_port_map.g_eg_channel[3].u_channel.data1[41]", "u_port_map.g_eg_channel[3].u_channel.data1[42]", "u_port_map.g_eg_channel[3].u_channel.data1[43]", "u_port_map.g_eg_channel[3].u_channel.data1[44]", "u_port_map.g_eg_channel[3].u_channel.data1[45]", "u_port_map.g_eg_channel[3].u_channel.data1[46]", "u_port_map.g_eg_channel[3].u_channel.data1[47]", "u_port_map.g_eg_channel[3].u_channel.data1[48]", "u_port_map.g_eg_channel[3].u_channel.data1[49]", "u_port_map.g_eg_channel[3].u_channel.data1[4]", "u_port_map.g_eg_channel[3].u_channel.data1[50]", "u_port_map.g_eg_channel[3].u_channel.data1[51]", "u_port_map.g_eg_channel[3].u_channel.data1[52]", "u_port_map.g_eg_channel[3].u_channel.data1[53]", "u_port_map.g_eg_channel[3].u_channel.data1[54]", "u_port_map.g_eg_channel[3].u_channel.data1[55]", "u_port_map.g_eg_channel[3].u_channel.data1[56]", "u_port_map.g_eg_channel[3].u_channel.data1[57]", "u_port_map.g_eg_channel[3].u_channel.data1[58]", "u_port_map.g_eg_channel[3].u_channel.data1[59]", "u_port_map.g_eg_channel[3].u_channel.data1[5]", "u_port_map.g_eg_channel[3].u_channel.data1[60]", "u_port_map.g_eg_channel[3].u_channel.data1[61]", "u_port_map.g_eg_channel[3].u_channel.data1[62]", "u_port_map.g_eg_channel[3].u_channel.data1[63]", "u_port_map.g_eg_channel[3].u_channel.data1[6]", "u_port_map.g_eg_channel[3].u_channel.data1[7]", "u_port_map.g_eg_channel[3].u_channel.data1[8]", "u_port_map.g_eg_channel[3].u_channel.data1[9]", "u_port_map.g_eg_channel[3].u_channel.data_write", "u_port_map.g_in_channel[2].u_channel.count[0]", "u_port_map.g_in_channel[2].u_channel.count[1]", "u_port_map.g_in_channel[2].u_channel.read_ptr", "u_port_map.g_in_channel[2].u_channel.tp_conn[0]", "u_port_map.g_in_channel[2].u_channel.tp_conn[1]", "u_port_map.g_in_channel[2].u_channel.tp_conn[2]", "u_port_map.g_in_channel[2].u_channel.tp_conn[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[0]", "u_port_map.g_in_channel[2].u_channel.tp_data[10]", "u_port_map.g_in_channel[2].u_channel.tp_data[12]", "u_port_map.g_in_channel[2].u_channel.tp_data[13]", "u_port_map.g_in_channel[2].u_channel.tp_data[14]", "u_port_map.g_in_channel[2].u_channel.tp_data[15]", "u_port_map.g_in_channel[2].u_channel.tp_data[16]", "u_port_map.g_in_channel[2].u_channel.tp_data[17]", "u_port_map.g_in_channel[2].u_channel.tp_data[19]", "u_port_map.g_in_channel[2].u_channel.tp_data[20]", "u_port_map.g_in_channel[2].u_channel.tp_data[23]", "u_port_map.g_in_channel[2].u_channel.tp_data[24]", "u_port_map.g_in_channel[2].u_channel.tp_data[25]", "u_port_map.g_in_channel[2].u_channel.tp_data[29]", "u_port_map.g_in_channel[2].u_channel.tp_data[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[48]", "u_port_map.g_in_channel[2].u_channel.tp_data[49]", "u_port_map.g_in_channel[2].u_channel.tp_data[4]", "u_port_map.g_in_channel[2].u_channel.tp_data[51]", "u_port_map.g_in_channel[2].u_channel.tp_data[53]", "u_port_map.g_in_channel[2].u_channel.tp_data[54]", "u_port_map.g_in_channel[2].u_channel.tp_data[55]", "u_port_map.g_in_channel[2].u_channel.tp_data[56]", "u_port_map.g_in_channel[2].u_channel.tp_data[57]", "u_port_map.g_in_channel[2].u_channel.tp_data[58]", "u_port_map.g_in_channel[2].u_channel.tp_data[59]", "u_port_map.g_in_channel[2].u_channel.tp_data[5]", "u_port_map.g_in_channel[2].u_channel.tp_data[60]", "u_port_map.g_in_channel[2].u_channel.tp_data[61]", "u_port_map.g_in_channel[2].u_channel.tp_data[62]", "u_port_map.g_in_channel[2].u_channel.tp_data[63]", "u_port_map.g_in_channel[2].u_channel.tp_data[8]", "u_port_map.g_in_channel[2].u_channel.tp_eof", "u_port_map.g_in_channel[2].u_channel.tp_err", "u_port_map.g_in_channel[2].u_channel.tp_half", "u_port_map.g_in_channel[2].u_channel.tp_sof", "u_port_map.g_in_channel[2].u_channel.valid_copy[0]", "u_port_map.g_in_channel[2].u_channel.valid_copy[1]", "u_port_map.g_in_channel[2].u_channel.valid_copy[2]", "u_port_map.g_in_channel[2].u_channel.valid_copy[3]", "u_port_map.g_in_channel[2].u_channel.write_ptr"]
reason = "the late change moves the pins of transport channels 2 and 3 west, so their west neighbours along the edge change, and the ECO places the port buffers under the moved pins and legalizes the cells that it sizes; it rewrites the logic after the late transport inputs so that each input comes last, with the same next state of every register, which changes the logic before the registers listed and behind the clock gates whose enables it rewrites, and the equivalence proof of the ECO netlist against the RTL checks those functions"
