# Written by eco/write_frozen.py from the base's and the ECO revision's routed DEFs; edit the script, not this file.
# 326 moved pins, 4 pins with a new west neighbour, 514 moved cells, 345 removed cells, 47 registers with rewritten logic.

[frozen]
start = "build/sas_link/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tp_eg2_conn[0]", "tp_eg2_conn[1]", "tp_eg2_conn[2]", "tp_eg2_conn[3]", "tp_eg2_credit[0]", "tp_eg2_credit[10]", "tp_eg2_credit[11]", "tp_eg2_credit[12]", "tp_eg2_credit[13]", "tp_eg2_credit[14]", "tp_eg2_credit[15]", "tp_eg2_credit[1]", "tp_eg2_credit[2]", "tp_eg2_credit[3]", "tp_eg2_credit[4]", "tp_eg2_credit[5]", "tp_eg2_credit[6]", "tp_eg2_credit[7]", "tp_eg2_credit[8]", "tp_eg2_credit[9]", "tp_eg2_data[0]", "tp_eg2_data[10]", "tp_eg2_data[11]", "tp_eg2_data[12]", "tp_eg2_data[13]", "tp_eg2_data[14]", "tp_eg2_data[15]", "tp_eg2_data[16]", "tp_eg2_data[17]", "tp_eg2_data[18]", "tp_eg2_data[19]", "tp_eg2_data[1]", "tp_eg2_data[20]", "tp_eg2_data[21]", "tp_eg2_data[22]", "tp_eg2_data[23]", "tp_eg2_data[24]", "tp_eg2_data[25]", "tp_eg2_data[26]", "tp_eg2_data[27]", "tp_eg2_data[28]", "tp_eg2_data[29]", "tp_eg2_data[2]", "tp_eg2_data[30]", "tp_eg2_data[31]", "tp_eg2_data[32]", "tp_eg2_data[33]", "tp_eg2_data[34]", "tp_eg2_data[35]", "tp_eg2_data[36]", "tp_eg2_data[37]", "tp_eg2_data[38]", "tp_eg2_data[39]", "tp_eg2_data[3]", "tp_eg2_data[40]", "tp_eg2_data[41]", "tp_eg2_data[42]", "tp_eg2_data[43]", "tp_eg2_data[44]", "tp_eg2_data[45]", "tp_eg2_data[46]", "tp_eg2_data[47]", "tp_eg2_data[48]", "tp_eg2_data[49]", "tp_eg2_data[4]", "tp_eg2_data[50]", "tp_eg2_data[51]", "tp_eg2_data[52]", "tp_eg2_data[53]", "tp_eg2_data[54]", "tp_eg2_data[55]", "tp_eg2_data[56]", "tp_eg2_data[57]", "tp_eg2_data[58]", "tp_eg2_data[59]", "tp_eg2_data[5]", "tp_eg2_data[60]", "tp_eg2_data[61]", "tp_eg2_data[62]", "tp_eg2_data[63]", "tp_eg2_data[6]", "tp_eg2_data[7]", "tp_eg2_data[8]", "tp_eg2_data[9]", "tp_eg2_eof", "tp_eg2_half", "tp_eg2_ready", "tp_eg2_sof", "tp_eg2_valid", "tp_eg3_conn[0]", "tp_eg3_conn[1]", "tp_eg3_conn[2]", "tp_eg3_conn[3]", "tp_eg3_credit[0]", "tp_eg3_credit[10]", "tp_eg3_credit[11]", "tp_eg3_credit[12]", "tp_eg3_credit[13]", "tp_eg3_credit[14]", "tp_eg3_credit[15]", "tp_eg3_credit[1]", "tp_eg3_credit[2]", "tp_eg3_credit[3]", "tp_eg3_credit[4]", "tp_eg3_credit[5]", "tp_eg3_credit[6]", "tp_eg3_credit[7]", "tp_eg3_credit[8]", "tp_eg3_credit[9]", "tp_eg3_data[0]", "tp_eg3_data[10]", "tp_eg3_data[11]", "tp_eg3_data[12]", "tp_eg3_data[13]", "tp_eg3_data[14]", "tp_eg3_data[15]", "tp_eg3_data[16]", "tp_eg3_data[17]", "tp_eg3_data[18]", "tp_eg3_data[19]", "tp_eg3_data[1]", "tp_eg3_data[20]", "tp_eg3_data[21]", "tp_eg3_data[22]", "tp_eg3_data[23]", "tp_eg3_data[24]", "tp_eg3_data[25]", "tp_eg3_data[26]", "tp_eg3_data[27]", "tp_eg3_data[28]", "tp_eg3_data[29]", "tp_eg3_data[2]", "tp_eg3_data[30]", "tp_eg3_data[31]", "tp_eg3_data[32]", "tp_eg3_data[33]", "tp_eg3_data[34]", "tp_eg3_data[35]", "tp_eg3_data[36]", "tp_eg3_data[37]", "tp_eg3_data[38]", "tp_eg3_data[39]", "tp_eg3_data[3]", "tp_eg3_data[40]", "tp_eg3_data[41]", "tp_eg3_data[42]", "tp_eg3_data[43]", "tp_eg3_data[44]", "tp_eg3_data[45]", "tp_eg3_data[46]", "tp_eg3_data[47]", "tp_eg3_data[48]", "tp_eg3_data[49]", "tp_eg3_data[4]", "tp_eg3_data[50]", "tp_eg3_data[51]", "tp_eg3_data[52]", "tp_eg3_data[53]", "tp_eg3_data[54]", "tp_eg3_data[55]", "tp_eg3_data[56]", "tp_eg3_data[57]", "tp_eg3_data[58]", "tp_eg3_data[59]", "tp_eg3_data[5]", "tp_eg3_data[60]", "tp_eg3_data[61]", "tp_eg3_data[62]", "tp_eg3_data[63]", "tp_eg3_data[6]", "tp_eg3_data[7]", "tp_eg3_data[8]", "tp_eg3_data[9]", "tp_eg3_eof", "tp_eg3_half", "tp_eg3_ready", "tp_eg3_sof", "tp_eg3_valid", "tp_in2_conn[0]", "tp_in2_conn[1]", "tp_in2_conn[2]", "tp_in2_conn[3]", "tp_in2_data[0]", "tp_in2_data[10]", "tp_in2_data[11]", "tp_in2_data[12]", "tp_in2_data[13]", "tp_in2_data[14]", "tp_in2_data[15]", "tp_in2_data[16]", "tp_in2_data[17]", "tp_in2_data[18]", "tp_in2_data[19]", "tp_in2_data[1]", "tp_in2_data[20]", "tp_in2_data[21]", "tp_in2_data[22]", "tp_in2_data[23]", "tp_in2_data[24]", "tp_in2_data[25]", "tp_in2_data[26]", "tp_in2_data[27]", "tp_in2_data[28]", "tp_in2_data[29]", "tp_in2_data[2]", "tp_in2_data[30]", "tp_in2_data[31]", "tp_in2_data[32]", "tp_in2_data[33]", "tp_in2_data[34]", "tp_in2_data[35]", "tp_in2_data[36]", "tp_in2_data[37]", "tp_in2_data[38]", "tp_in2_data[39]", "tp_in2_data[3]", "tp_in2_data[40]", "tp_in2_data[41]", "tp_in2_data[42]", "tp_in2_data[43]", "tp_in2_data[44]", "tp_in2_data[45]", "tp_in2_data[46]", "tp_in2_data[47]", "tp_in2_data[48]", "tp_in2_data[49]", "tp_in2_data[4]", "tp_in2_data[50]", "tp_in2_data[51]", "tp_in2_data[52]", "tp_in2_data[53]", "tp_in2_data[54]", "tp_in2_data[55]", "tp_in2_data[56]", "tp_in2_data[57]", "tp_in2_data[58]", "tp_in2_data[59]", "tp_in2_data[5]", "tp_in2_data[60]", "tp_in2_data[61]", "tp_in2_data[62]", "tp_in2_data[63]", "tp_in2_data[6]", "tp_in2_data[7]", "tp_in2_data[8]", "tp_in2_data[9]", "tp_in2_eof", "tp_in2_err", "tp_in2_half", "tp_in2_ready", "tp_in2_sof", "tp_in2_valid", "tp_in3_conn[0]", "tp_in3_conn[1]", "tp_in3_conn[2]", "tp_in3_conn[3]", "tp_in3_data[0]", "tp_in3_data[10]", "tp_in3_data[11]", "tp_in3_data[12]", "tp_in3_data[13]", "tp_in3_data[14]", "tp_in3_data[15]", "tp_in3_data[16]", "tp_in3_data[17]", "tp_in3_data[18]", "tp_in3_data[19]", "tp_in3_data[1]", "tp_in3_data[20]", "tp_in3_data[21]", "tp_in3_data[22]", "tp_in3_data[23]", "tp_in3_data[24]", "tp_in3_data[25]", "tp_in3_data[26]", "tp_in3_data[27]", "tp_in3_data[28]", "tp_in3_data[29]", "tp_in3_data[2]", "tp_in3_data[30]", "tp_in3_data[31]", "tp_in3_data[32]", "tp_in3_data[33]", "tp_in3_data[34]", "tp_in3_data[35]", "tp_in3_data[36]", "tp_in3_data[37]", "tp_in3_data[38]", "tp_in3_data[39]", "tp_in3_data[3]", "tp_in3_data[40]", "tp_in3_data[41]", "tp_in3_data[42]", "tp_in3_data[43]", "tp_in3_data[44]", "tp_in3_data[45]", "tp_in3_data[46]", "tp_in3_data[47]", "tp_in3_data[48]", "tp_in3_data[49]", "tp_in3_data[4]", "tp_in3_data[50]", "tp_in3_data[51]", "tp_in3_data[52]", "tp_in3_data[53]", "tp_in3_data[54]", "tp_in3_data[55]", "tp_in3_data[56]", "tp_in3_data[57]", "tp_in3_data[58]", "tp_in3_data[59]", "tp_in3_data[5]", "tp_in3_data[60]", "tp_in3_data[61]", "tp_in3_data[62]", "tp_in3_data[63]", "tp_in3_data[6]", "tp_in3_data[7]", "tp_in3_data[8]", "tp_in3_data[9]", "tp_in3_eof", "tp_in3_err", "tp_in3_half", "tp_in3_ready", "tp_in3_sof", "tp_in3_valid", "ahb_haddr[0]", "core_clk", "sd_tx_data[120]", "sd_tx_data[40]", "_39221_", "_39227_", "_53179_", "_53180_", "_53204_", "_53216_", "_53252_", "_53264_", "_53288_", "_53324_", "_53374_", "_53398_", "_53422_", "_53434_", "_53458_", "_53482_", "_53494_", "_53506_", "_53518_", "_53530_", "_53542_", "_53543_", "_53554_", "_53567_", "_53580_", "_53616_", "_53628_", "_53640_", "_53652_", "_53700_", "_53712_", "_53724_", "_53736_", "_53761_", "_53762_", "_53774_", "_53786_", "_53822_", "_53858_", "_53870_", "_53906_", "_53918_", "_53930_", "_53942_", "_54887_", "_56082_", "_62613_", "_62690_", "_62697_", "_62698_", "_62699_", "_62701_", "hold12734", "hold12735", "hold12736", "hold12737", "hold12738", "hold12739", "hold12740", "hold12741", "hold12743", "hold12744", "hold12745", "hold12746", "hold12748", "hold12749", "hold12752", "hold12758", "hold12759", "hold12760", "hold12771", "hold12785", "hold12787", "hold12791", "hold12793", "hold12859", "hold12860", "hold12862", "hold12863", "hold12866", "hold12867", "hold12868", "hold12869", "hold12870", "hold12871", "hold12872", "hold12873", "hold12874", "hold12875", "hold12876", "hold12877", "hold12878", "hold12879", "hold12880", "hold12881", "hold12884", "hold12887", "hold12888", "hold12890", "hold12891", "hold12892", "hold12893", "hold12894", "hold12899", "hold12900", "hold12901", "hold12902", "hold12904", "hold12905", "hold12906", "hold12907", "hold12908", "hold12910", "hold12911", "hold12912", "hold12913", "hold12914", "hold13166", "hold13168", "hold13169", "hold13172", "hold13173", "hold13175", "hold13178", "hold13179", "hold13181", "hold13182", "hold13183", "hold13184", "hold13187", "hold13188", "hold13189", "hold13190", "hold13191", "hold13193", "hold13195", "hold13196", "hold13197", "hold13198", "hold13199", "hold13200", "hold13201", "hold13202", "hold13203", "hold13204", "hold13205", "hold13207", "hold13208", "hold13209", "hold13211", "hold13212", "hold13213", "hold13214", "hold13216", "hold13217", "hold13218", "hold13219", "hold13220", "hold13222", "hold13223", "hold13226", "hold13229", "hold13230", "hold13231", "hold13232", "hold13235", "hold13236", "hold13238", "hold13239", "hold13240", "hold13241", "hold13243", "hold13244", "hold13247", "hold13248", "hold13249", "hold13250", "hold13251", "hold13252", "hold13253", "hold13254", "hold13255", "hold13256", "hold13257", "hold13258", "hold13259", "hold13260", "hold13262", "hold13265", "hold13268", "hold13271", "hold30917", "hold32081", "hold32898", "hold33065", "input533", "input534", "input535", "input536", "input539", "input543", "input545", "input547", "input549", "input550", "input553", "input554", "input556", "input559", "input562", "input563", "input565", "input566", "input567", "input568", "input570", "input571", "input573", "input575", "input576", "input578", "input579", "input580", "input582", "input583", "input584", "input585", "input587", "input589", "input591", "input593", "input594", "input595", "input597", "input599", "input600", "input601", "input602", "input603", "input604", "input606", "input673", "input674", "input675", "input676", "input679", "input680", "load_slew13606", "load_slew13608", "load_slew13612", "load_slew13613", "load_slew13614", "load_slew13615", "load_slew13616", "load_slew13618", "load_slew13619", "load_slew13620", "load_slew13621", "load_slew13622", "load_slew13623", "load_slew13624", "load_slew13625", "load_slew13627", "load_slew13629", "load_slew13630", "load_slew13631", "load_slew13632", "load_slew13633", "load_slew13634", "load_slew13636", "load_slew13637", "load_slew13639", "load_slew13640", "load_slew13641", "load_slew13642", "load_slew13644", "load_slew13646", "load_slew13647", "load_slew13648", "load_slew13649", "load_slew13650", "load_slew13653", "load_slew13654", "load_slew13655", "load_slew13656", "load_slew13657", "load_slew13658", "load_slew13659", "load_slew13660", "load_slew13661", "load_slew13662", "load_slew13663", "load_slew13664", "load_slew13665", "load_slew13666", "load_slew13667", "load_slew13668", "load_slew13669", "load_slew13670", "load_slew13671", "load_slew13672", "load_slew13674", "load_slew13675", "load_slew13676", "load_slew13677", "load_slew13678", "load_slew13681", "load_slew13682", "load_slew13684", "load_slew13685", "load_slew19518", "load_slew20244", "load_slew20324", "load_slew25185", "load_slew27395", "load_slew27398", "output1086", "output1088", "output1089", "output1090", "output1091", "output1092", "output1093", "output1096", "output1097", "output1099", "output1102", "output1103", "output1104", "output1105", "output1106", "output1107", "output1108", "output1109", "output1110", "output1111", "output1112", "output1113", "output1114", "output1115", "output1116", "output1117", "output1118", "output1119", "output1251", "output1266", "output1267", "output1268", "output1269", "output1270", "output1271", "output1272", "output1273", "output1274", "output1275", "output1276", "output1277", "output1278", "output1279", "output1280", "output1281", "output1282", "output1283", "output1284", "output1285", "output1286", "output1287", "output1288", "output1289", "output1290", "output1291", "output1292", "output1293", "output1294", "output1295", "output1296", "output1297", "output1298", "output1299", "output1300", "output1301", "output1302", "output1303", "output1304", "output1305", "output1306", "output1307", "output1308", "output1309", "output1310", "output1311", "output1312", "output1313", "output1314", "output1315", "output1316", "output1317", "output1318", "output1319", "output1320", "output1321", "output1322", "output1323", "output1324", "output1325", "output1326", "output1327", "output1328", "output1329", "output1330", "output1331", "output1332", "output1333", "output1334", "output1335", "output1336", "output1337", "output1338", "output1339", "output1341", "output1342", "output1411", "rebuffer1420", "rebuffer4993", "rebuffer6471", "rebuffer6568", "rebuffer6569", "rebuffer6570", "rebuffer6571", "rebuffer6574", "rebuffer6575", "rebuffer6576", "rebuffer6577", "rebuffer6578", "rebuffer6579", "rebuffer6580", "rebuffer6581", "rebuffer6582", "rebuffer6583", "rebuffer6586", "rebuffer6587", "rebuffer6590", "rebuffer6592", "rebuffer6593", "rebuffer6595", "rebuffer6599", "rebuffer6601", "rebuffer6602", "rebuffer6605", "rebuffer6610", "rebuffer6611", "rebuffer6612", "rebuffer6613", "rebuffer6614", "rebuffer6615", "rebuffer6616", "rebuffer6617", "rebuffer6618", "rebuffer6619", "rebuffer6622", "rebuffer6623", "rebuffer6624", "rebuffer6625", "rebuffer6634", "rebuffer6637", "rebuffer8678", "rebuffer8680", "rebuffer9369", "rebuffer9370", "rebuffer9371", "rebuffer9372", "rebuffer9501", "rebuffer9502", "rebuffer9506", "rebuffer9507", "rebuffer9508", "rebuffer9509", "rebuffer9510", "rebuffer9511", "rebuffer9512", "rebuffer9513", "rebuffer9514", "rebuffer9515", "rebuffer9516", "rebuffer9517", "rebuffer9518", "rebuffer9551", "rebuffer9552", "rebuffer9553", "rebuffer9554", "rebuffer9555", "rebuffer9556", "rebuffer9557", "rebuffer9558", "rebuffer9559", "rebuffer9560", "rebuffer9561", "rebuffer9562", "rebuffer9563", "rebuffer9564", "rebuffer9565", "remap29999", "remap30012", "u_port_map.g_in_channel[2].u_channel.tp_data[14]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[26]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[30]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[48]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[4]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[51]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[55]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[57]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_sof$_SDFFE_PP0P_", "u_port_map.u_credit.tp_eg_credit[34]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[52]$_SDFF_PP0_", "_53181_", "_53193_", "_53205_", "_53217_", "_53229_", "_53265_", "_53277_", "_53313_", "_53325_", "_53337_", "_53361_", "_54391_", "_54451_", "_56455_", "_56456_", "_56457_", "_56458_", "_56459_", "_56460_", "_56461_", "_56462_", "_56463_", "_56464_", "_56465_", "_56466_", "_56467_", "_56468_", "_56469_", "_56470_", "_58420_", "_58421_", "_58422_", "_58423_", "_58424_", "_58426_", "_58427_", "_58428_", "_59053_", "_59054_", "_59055_", "_59056_", "_59057_", "_60703_", "_60724_", "_60726_", "_60727_", "_62471_", "_62529_", "_62530_", "_62612_", "_62614_", "_62615_", "_62632_", "_62634_", "_62635_", "_62642_", "_62644_", "_62645_", "_62658_", "_62659_", "_62661_", "hold12562", "hold12716", "hold12815", "hold12819", "hold13125", "hold31579", "hold31581", "hold31582", "hold31585", "hold31586", "hold31588", "hold31589", "hold31591", "hold31592", "hold31593", "hold31594", "hold31595", "hold31596", "hold31597", "hold31598", "hold31599", "hold31600", "hold31642", "hold31910", "hold31911", "hold31915", "hold32127", "hold32326", "hold32347", "hold32367", "hold32374", "hold32402", "hold32423", "hold32442", "hold32459", "hold32514", "hold32530", "hold32534", "hold32539", "hold32546", "hold32570", "hold32576", "hold32585", "hold32615", "hold33173", "hold33194", "hold33199", "hold33206", "hold33240", "hold33275", "hold33320", "hold33329", "hold33377", "hold33399", "hold33401", "hold33404", "hold33423", "hold33449", "hold33457", "hold33460", "load_slew13626", "load_slew13635", "load_slew13643", "load_slew13844", "load_slew13845", "load_slew13846", "load_slew13847", "load_slew13848", "load_slew20307", "load_slew20308", "load_slew20309", "load_slew20310", "load_slew20320", "load_slew20326", "load_slew20328", "load_slew20329", "load_slew20330", "load_slew20331", "load_slew20332", "load_slew20333", "load_slew20334", "load_slew20335", "load_slew20336", "load_slew20337", "load_slew20338", "load_slew20339", "load_slew20340", "load_slew20341", "load_slew20342", "load_slew20344", "load_slew20345", "load_slew20346", "load_slew20347", "load_slew20348", "load_slew20349", "load_slew20350", "load_slew20351", "load_slew20354", "load_slew20356", "load_slew20357", "load_slew20360", "load_slew20361", "load_slew20362", "load_slew20363", "load_slew20364", "load_slew21617", "load_slew21622", "load_slew21623", "load_slew22004", "load_slew22035", "load_slew22036", "load_slew22048", "load_slew22049", "load_slew22275", "load_slew22284", "load_slew22285", "load_slew22286", "load_slew22287", "load_slew22288", "load_slew22289", "load_slew22290", "load_slew22291", "load_slew22292", "load_slew22293", "load_slew22294", "load_slew22295", "load_slew22296", "load_slew22297", "load_slew22298", "load_slew22299", "load_slew22300", "load_slew22301", "load_slew22302", "load_slew22303", "load_slew22304", "load_slew22305", "load_slew22306", "load_slew22307", "load_slew22308", "load_slew22309", "load_slew22310", "load_slew22311", "load_slew22312", "load_slew22477", "load_slew22478", "load_slew22479", "load_slew22480", "load_slew22481", "load_slew22482", "load_slew22572", "load_slew23586", "load_slew23588", "load_slew23590", "load_slew23592", "load_slew23594", "load_slew23596", "load_slew23597", "load_slew23702", "load_slew23711", "load_slew23761", "load_slew23783", "load_slew24700", "load_slew24701", "load_slew24702", "load_slew24703", "load_slew24704", "load_slew24705", "load_slew24781", "load_slew24782", "load_slew25490", "load_slew25952", "load_slew27380", "load_slew27404", "load_slew27408", "load_slew28042", "load_slew28219", "load_slew28582", "load_slew28583", "output1087", "output1098", "output1100", "output1350", "output1351", "output1353", "output1355", "output1356", "output1357", "output1358", "output1359", "output1360", "output1361", "output1362", "output1363", "output1364", "output1366", "output1367", "output1370", "output1372", "output1373", "output1375", "output1378", "output1380", "output1381", "output1382", "output1388", "output1389", "output1390", "output1391", "output1392", "output1393", "output1394", "output1395", "output1396", "output1397", "output1400", "output1402", "output1410", "rebuffer11361", "rebuffer11374", "rebuffer11375", "rebuffer29786", "rebuffer30047", "rebuffer30371", "rebuffer30534", "rebuffer30610", "rebuffer5302", "rebuffer5303", "rebuffer5304", "rebuffer5305", "rebuffer5306", "rebuffer5328", "rebuffer5329", "rebuffer6554", "rebuffer6555", "rebuffer6558", "rebuffer6559", "rebuffer6561", "rebuffer6562", "rebuffer6565", "rebuffer6566", "rebuffer6573", "rebuffer6584", "rebuffer6585", "rebuffer6588", "rebuffer6589", "rebuffer6594", "rebuffer6597", "rebuffer6598", "rebuffer6600", "rebuffer6604", "rebuffer6606", "rebuffer6607", "rebuffer6608", "rebuffer6609", "rebuffer6626", "rebuffer6627", "rebuffer6629", "rebuffer6630", "rebuffer6631", "rebuffer6632", "rebuffer6635", "rebuffer6636", "rebuffer9009", "rebuffer9012", "rebuffer9013", "rebuffer9014", "rebuffer9548", "remap29963", "remap29965", "remap29966", "remap29967", "remap29968", "remap29970", "remap29993", "remap29994", "remap29995", "remap29996", "remap29997", "remap29998", "remap30010", "remap30032", "remap30474", "remap30525", "remap30820", "u_port_map.g_eg_channel[2].u_channel.tp_ready", "u_port_map.g_eg_channel[2].u_channel.valid0", "u_port_map.g_eg_channel[2].u_channel.valid1", "u_port_map.g_in_channel[2].u_channel.count[0]", "u_port_map.g_in_channel[2].u_channel.count[1]", "u_port_map.g_in_channel[2].u_channel.read_ptr", "u_port_map.g_in_channel[2].u_channel.tp_conn[0]", "u_port_map.g_in_channel[2].u_channel.tp_conn[1]", "u_port_map.g_in_channel[2].u_channel.tp_conn[2]", "u_port_map.g_in_channel[2].u_channel.tp_conn[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[0]", "u_port_map.g_in_channel[2].u_channel.tp_data[11]", "u_port_map.g_in_channel[2].u_channel.tp_data[12]", "u_port_map.g_in_channel[2].u_channel.tp_data[13]", "u_port_map.g_in_channel[2].u_channel.tp_data[14]", "u_port_map.g_in_channel[2].u_channel.tp_data[15]", "u_port_map.g_in_channel[2].u_channel.tp_data[1]", "u_port_map.g_in_channel[2].u_channel.tp_data[2]", "u_port_map.g_in_channel[2].u_channel.tp_data[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[4]", "u_port_map.g_in_channel[2].u_channel.tp_data[7]", "u_port_map.g_in_channel[2].u_channel.tp_data[8]", "u_port_map.g_in_channel[2].u_channel.tp_eof", "u_port_map.g_in_channel[2].u_channel.tp_err", "u_port_map.g_in_channel[2].u_channel.tp_half", "u_port_map.g_in_channel[2].u_channel.tp_sof", "u_port_map.g_in_channel[2].u_channel.tp_valid", "u_port_map.g_in_channel[2].u_channel.valid_copy[0]", "u_port_map.g_in_channel[2].u_channel.valid_copy[1]", "u_port_map.g_in_channel[2].u_channel.valid_copy[2]", "u_port_map.g_in_channel[2].u_channel.valid_copy[3]", "u_port_map.g_in_channel[2].u_channel.write_ptr", "u_port_map.g_in_channel[3].u_channel.tp_data[0]", "u_port_map.g_in_channel[3].u_channel.tp_data[11]", "u_port_map.g_in_channel[3].u_channel.tp_data[12]", "u_port_map.g_in_channel[3].u_channel.tp_data[13]", "u_port_map.g_in_channel[3].u_channel.tp_data[14]", "u_port_map.g_in_channel[3].u_channel.tp_data[15]", "u_port_map.g_in_channel[3].u_channel.tp_data[1]", "u_port_map.g_in_channel[3].u_channel.tp_data[2]", "u_port_map.g_in_channel[3].u_channel.tp_data[3]", "u_port_map.g_in_channel[3].u_channel.tp_data[4]", "u_port_map.g_in_channel[3].u_channel.tp_data[5]", "u_port_map.g_in_channel[3].u_channel.tp_data[6]", "u_port_map.g_in_channel[3].u_channel.tp_data[7]", "u_port_map.g_in_channel[3].u_channel.tp_data[8]", "u_port_map.g_in_channel[3].u_channel.tp_data[9]"]
reason = "the late change moves the pins of transport channels 2 and 3 west, so their west neighbours along the edge change, and the ECO places the port buffers under the moved pins and legalizes the cells that it sizes; it rewrites the logic after the late transport inputs so that each input comes last, with the same next state of every register, which changes the logic before the registers listed and behind the clock gates whose enables it rewrites, and the equivalence proof of the ECO netlist against the RTL checks those functions"
