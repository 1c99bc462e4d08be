# Written by eco/write_frozen.py from the base's and the ECO revision's routed DEFs; edit the script, not this file.
# 326 moved pins, 4 pins with a new west neighbour, 745 moved cells, 226 removed cells, 25 registers with rewritten logic.

[frozen]
start = "build/sas_link/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tp_eg2_conn[0]", "tp_eg2_conn[1]", "tp_eg2_conn[2]", "tp_eg2_conn[3]", "tp_eg2_credit[0]", "tp_eg2_credit[10]", "tp_eg2_credit[11]", "tp_eg2_credit[12]", "tp_eg2_credit[13]", "tp_eg2_credit[14]", "tp_eg2_credit[15]", "tp_eg2_credit[1]", "tp_eg2_credit[2]", "tp_eg2_credit[3]", "tp_eg2_credit[4]", "tp_eg2_credit[5]", "tp_eg2_credit[6]", "tp_eg2_credit[7]", "tp_eg2_credit[8]", "tp_eg2_credit[9]", "tp_eg2_data[0]", "tp_eg2_data[10]", "tp_eg2_data[11]", "tp_eg2_data[12]", "tp_eg2_data[13]", "tp_eg2_data[14]", "tp_eg2_data[15]", "tp_eg2_data[16]", "tp_eg2_data[17]", "tp_eg2_data[18]", "tp_eg2_data[19]", "tp_eg2_data[1]", "tp_eg2_data[20]", "tp_eg2_data[21]", "tp_eg2_data[22]", "tp_eg2_data[23]", "tp_eg2_data[24]", "tp_eg2_data[25]", "tp_eg2_data[26]", "tp_eg2_data[27]", "tp_eg2_data[28]", "tp_eg2_data[29]", "tp_eg2_data[2]", "tp_eg2_data[30]", "tp_eg2_data[31]", "tp_eg2_data[32]", "tp_eg2_data[33]", "tp_eg2_data[34]", "tp_eg2_data[35]", "tp_eg2_data[36]", "tp_eg2_data[37]", "tp_eg2_data[38]", "tp_eg2_data[39]", "tp_eg2_data[3]", "tp_eg2_data[40]", "tp_eg2_data[41]", "tp_eg2_data[42]", "tp_eg2_data[43]", "tp_eg2_data[44]", "tp_eg2_data[45]", "tp_eg2_data[46]", "tp_eg2_data[47]", "tp_eg2_data[48]", "tp_eg2_data[49]", "tp_eg2_data[4]", "tp_eg2_data[50]", "tp_eg2_data[51]", "tp_eg2_data[52]", "tp_eg2_data[53]", "tp_eg2_data[54]", "tp_eg2_data[55]", "tp_eg2_data[56]", "tp_eg2_data[57]", "tp_eg2_data[58]", "tp_eg2_data[59]", "tp_eg2_data[5]", "tp_eg2_data[60]", "tp_eg2_data[61]", "tp_eg2_data[62]", "tp_eg2_data[63]", "tp_eg2_data[6]", "tp_eg2_data[7]", "tp_eg2_data[8]", "tp_eg2_data[9]", "tp_eg2_eof", "tp_eg2_half", "tp_eg2_ready", "tp_eg2_sof", "tp_eg2_valid", "tp_eg3_conn[0]", "tp_eg3_conn[1]", "tp_eg3_conn[2]", "tp_eg3_conn[3]", "tp_eg3_credit[0]", "tp_eg3_credit[10]", "tp_eg3_credit[11]", "tp_eg3_credit[12]", "tp_eg3_credit[13]", "tp_eg3_credit[14]", "tp_eg3_credit[15]", "tp_eg3_credit[1]", "tp_eg3_credit[2]", "tp_eg3_credit[3]", "tp_eg3_credit[4]", "tp_eg3_credit[5]", "tp_eg3_credit[6]", "tp_eg3_credit[7]", "tp_eg3_credit[8]", "tp_eg3_credit[9]", "tp_eg3_data[0]", "tp_eg3_data[10]", "tp_eg3_data[11]", "tp_eg3_data[12]", "tp_eg3_data[13]", "tp_eg3_data[14]", "tp_eg3_data[15]", "tp_eg3_data[16]", "tp_eg3_data[17]", "tp_eg3_data[18]", "tp_eg3_data[19]", "tp_eg3_data[1]", "tp_eg3_data[20]", "tp_eg3_data[21]", "tp_eg3_data[22]", "tp_eg3_data[23]", "tp_eg3_data[24]", "tp_eg3_data[25]", "tp_eg3_data[26]", "tp_eg3_data[27]", "tp_eg3_data[28]", "tp_eg3_data[29]", "tp_eg3_data[2]", "tp_eg3_data[30]", "tp_eg3_data[31]", "tp_eg3_data[32]", "tp_eg3_data[33]", "tp_eg3_data[34]", "tp_eg3_data[35]", "tp_eg3_data[36]", "tp_eg3_data[37]", "tp_eg3_data[38]", "tp_eg3_data[39]", "tp_eg3_data[3]", "tp_eg3_data[40]", "tp_eg3_data[41]", "tp_eg3_data[42]", "tp_eg3_data[43]", "tp_eg3_data[44]", "tp_eg3_data[45]", "tp_eg3_data[46]", "tp_eg3_data[47]", "tp_eg3_data[48]", "tp_eg3_data[49]", "tp_eg3_data[4]", "tp_eg3_data[50]", "tp_eg3_data[51]", "tp_eg3_data[52]", "tp_eg3_data[53]", "tp_eg3_data[54]", "tp_eg3_data[55]", "tp_eg3_data[56]", "tp_eg3_data[57]", "tp_eg3_data[58]", "tp_eg3_data[59]", "tp_eg3_data[5]", "tp_eg3_data[60]", "tp_eg3_data[61]", "tp_eg3_data[62]", "tp_eg3_data[63]", "tp_eg3_data[6]", "tp_eg3_data[7]", "tp_eg3_data[8]", "tp_eg3_data[9]", "tp_eg3_eof", "tp_eg3_half", "tp_eg3_ready", "tp_eg3_sof", "tp_eg3_valid", "tp_in2_conn[0]", "tp_in2_conn[1]", "tp_in2_conn[2]", "tp_in2_conn[3]", "tp_in2_data[0]", "tp_in2_data[10]", "tp_in2_data[11]", "tp_in2_data[12]", "tp_in2_data[13]", "tp_in2_data[14]", "tp_in2_data[15]", "tp_in2_data[16]", "tp_in2_data[17]", "tp_in2_data[18]", "tp_in2_data[19]", "tp_in2_data[1]", "tp_in2_data[20]", "tp_in2_data[21]", "tp_in2_data[22]", "tp_in2_data[23]", "tp_in2_data[24]", "tp_in2_data[25]", "tp_in2_data[26]", "tp_in2_data[27]", "tp_in2_data[28]", "tp_in2_data[29]", "tp_in2_data[2]", "tp_in2_data[30]", "tp_in2_data[31]", "tp_in2_data[32]", "tp_in2_data[33]", "tp_in2_data[34]", "tp_in2_data[35]", "tp_in2_data[36]", "tp_in2_data[37]", "tp_in2_data[38]", "tp_in2_data[39]", "tp_in2_data[3]", "tp_in2_data[40]", "tp_in2_data[41]", "tp_in2_data[42]", "tp_in2_data[43]", "tp_in2_data[44]", "tp_in2_data[45]", "tp_in2_data[46]", "tp_in2_data[47]", "tp_in2_data[48]", "tp_in2_data[49]", "tp_in2_data[4]", "tp_in2_data[50]", "tp_in2_data[51]", "tp_in2_data[52]", "tp_in2_data[53]", "tp_in2_data[54]", "tp_in2_data[55]", "tp_in2_data[56]", "tp_in2_data[57]", "tp_in2_data[58]", "tp_in2_data[59]", "tp_in2_data[5]", "tp_in2_data[60]", "tp_in2_data[61]", "tp_in2_data[62]", "tp_in2_data[63]", "tp_in2_data[6]", "tp_in2_data[7]", "tp_in2_data[8]", "tp_in2_data[9]", "tp_in2_eof", "tp_in2_err", "tp_in2_half", "tp_in2_ready", "tp_in2_sof", "tp_in2_valid", "tp_in3_conn[0]", "tp_in3_conn[1]", "tp_in3_conn[2]", "tp_in3_conn[3]", "tp_in3_data[0]", "tp_in3_data[10]", "tp_in3_data[11]", "tp_in3_data[12]", "tp_in3_data[13]", "tp_in3_data[14]", "tp_in3_data[15]", "tp_in3_data[16]", "tp_in3_data[17]", "tp_in3_data[18]", "tp_in3_data[19]", "tp_in3_data[1]", "tp_in3_data[20]", "tp_in3_data[21]", "tp_in3_data[22]", "tp_in3_data[23]", "tp_in3_data[24]", "tp_in3_data[25]", "tp_in3_data[26]", "tp_in3_data[27]", "tp_in3_data[28]", "tp_in3_data[29]", "tp_in3_data[2]", "tp_in3_data[30]", "tp_in3_data[31]", "tp_in3_data[32]", "tp_in3_data[33]", "tp_in3_data[34]", "tp_in3_data[35]", "tp_in3_data[36]", "tp_in3_data[37]", "tp_in3_data[38]", "tp_in3_data[39]", "tp_in3_data[3]", "tp_in3_data[40]", "tp_in3_data[41]", "tp_in3_data[42]", "tp_in3_data[43]", "tp_in3_data[44]", "tp_in3_data[45]", "tp_in3_data[46]", "tp_in3_data[47]", "tp_in3_data[48]", "tp_in3_data[49]", "tp_in3_data[4]", "tp_in3_data[50]", "tp_in3_data[51]", "tp_in3_data[52]", "tp_in3_data[53]", "tp_in3_data[54]", "tp_in3_data[55]", "tp_in3_data[56]", "tp_in3_data[57]", "tp_in3_data[58]", "tp_in3_data[59]", "tp_in3_data[5]", "tp_in3_data[60]", "tp_in3_data[61]", "tp_in3_data[62]", "tp_in3_data[63]", "tp_in3_data[6]", "tp_in3_data[7]", "tp_in3_data[8]", "tp_in3_data[9]", "tp_in3_eof", "tp_in3_err", "tp_in3_half", "tp_in3_ready", "tp_in3_sof", "tp_in3_valid", "ahb_haddr[0]", "core_clk", "sd_tx_data[120]", "sd_tx_data[40]", "_36795_", "_37654_", "_37825_", "_37827_", "_39227_", "_53179_", "_53228_", "_53240_", "_53264_", "_53276_", "_53300_", "_53324_", "_53373_", "_53374_", "_53386_", "_53398_", "_53422_", "_53446_", "_53458_", "_53470_", "_53482_", "_53494_", "_53506_", "_53530_", "_53567_", "_53580_", "_53604_", "_53616_", "_53628_", "_53676_", "_53712_", "_53736_", "_53748_", "_53760_", "_53761_", "_53798_", "_53822_", "_53846_", "_53858_", "_53859_", "_53870_", "_53883_", "_53906_", "_53918_", "_53931_", "_54305_", "_54426_", "_54692_", "_56440_", "_56442_", "_56455_", "_56460_", "_58426_", "_58427_", "_62613_", "_62643_", "_62688_", "_62689_", "_62690_", "_62694_", "_62695_", "_62696_", "_62699_", "_62701_", "hold11647", "hold11648", "hold11651", "hold11654", "hold11655", "hold11660", "hold11661", "hold11666", "hold11668", "hold11673", "hold11681", "hold11682", "hold11683", "hold11687", "hold11689", "hold11690", "hold11694", "hold11695", "hold11696", "hold11698", "hold11712", "hold11716", "hold11717", "hold11719", "hold11724", "hold11729", "hold11730", "hold11732", "hold11833", "hold11835", "hold11871", "hold11912", "hold11917", "hold11918", "hold11929", "hold11930", "hold11931", "hold11968", "hold12031", "hold12032", "hold12033", "hold12034", "hold12036", "hold12037", "hold12038", "hold12040", "hold12043", "hold12046", "hold12048", "hold12049", "hold12052", "hold12055", "hold12058", "hold12061", "hold12062", "hold12066", "hold12067", "hold12069", "hold12070", "hold12072", "hold12077", "hold12081", "hold12085", "hold12089", "hold12091", "hold12092", "hold12093", "hold12095", "hold12096", "hold12103", "hold12104", "hold12105", "hold12106", "hold12108", "hold12109", "hold12110", "hold12111", "hold12112", "hold12113", "hold12117", "hold12118", "hold12119", "hold12125", "hold12234", "hold12300", "hold12875", "hold13089", "hold13090", "hold13091", "hold13092", "hold13093", "hold13094", "hold13095", "hold13096", "hold13097", "hold13101", "hold13110", "hold13112", "hold13115", "hold13119", "hold13120", "hold13121", "hold13125", "hold13129", "hold13131", "hold13132", "hold13133", "hold13136", "hold13138", "hold13139", "hold13140", "hold13141", "hold13142", "hold13144", "hold13145", "hold13146", "hold13147", "hold13149", "hold13154", "hold13155", "hold13156", "hold13157", "hold13162", "hold13172", "hold13173", "hold13187", "hold13188", "hold13189", "hold13192", "hold13213", "hold13215", "hold13224", "hold13225", "hold13226", "hold13227", "hold13228", "hold13229", "hold13230", "hold13232", "hold13233", "hold13234", "hold13235", "hold13239", "hold13240", "hold13242", "hold13251", "hold13255", "hold13264", "hold13265", "hold13270", "hold13271", "hold13274", "hold13275", "hold13279", "hold13280", "hold13281", "hold13282", "hold13289", "hold13290", "hold13295", "hold13301", "hold13304", "hold13305", "hold13306", "hold13307", "hold13308", "hold13309", "hold13312", "hold13313", "hold13365", "hold13367", "hold13368", "hold13369", "hold13380", "hold13382", "hold13383", "hold13384", "hold13385", "hold13389", "hold13391", "hold13397", "hold13398", "hold13401", "hold13402", "hold13403", "hold13404", "hold13405", "hold13406", "hold13407", "hold13408", "hold13409", "hold13410", "hold13411", "hold13412", "hold13416", "hold13417", "hold13419", "hold13426", "hold13431", "hold13434", "hold31244", "hold31245", "hold31264", "hold31283", "hold31287", "hold31288", "hold31294", "hold31312", "hold31314", "hold31315", "hold31328", "hold31329", "hold31332", "hold31338", "hold31340", "hold31348", "hold31356", "hold31362", "hold31364", "hold31371", "hold31372", "hold31377", "hold31378", "hold31387", "hold31389", "hold31390", "hold31397", "hold31414", "hold31425", "hold31431", "hold31444", "hold31463", "hold31466", "hold31472", "hold31481", "hold31493", "hold31515", "hold31525", "hold31540", "hold31573", "hold31576", "hold31595", "hold31606", "hold31607", "hold31617", "hold31620", "hold32276", "hold32281", "hold32296", "hold32300", "hold32310", "hold32316", "hold32344", "hold32355", "hold32373", "hold32417", "hold32443", "hold32459", "hold32469", "hold32475", "hold32584", "hold32589", "hold32609", "hold32618", "hold32634", "hold32683", "hold32688", "hold32696", "hold32757", "hold32774", "hold32784", "hold32786", "hold32792", "hold32811", "hold33329", "hold33337", "hold33353", "hold33371", "hold33372", "hold33390", "hold33397", "hold33418", "hold33449", "hold33453", "hold33457", "hold33473", "hold33497", "hold33501", "hold33612", "hold33617", "hold33628", "hold33739", "input385", "input529", "input532", "input533", "input534", "input535", "input536", "input538", "input542", "input546", "input552", "input555", "input556", "input560", "input562", "input563", "input565", "input567", "input569", "input571", "input572", "input574", "input576", "input577", "input579", "input582", "input587", "input593", "input595", "input598", "input599", "input601", "input602", "input603", "input604", "input606", "input607", "input608", "input610", "input611", "input614", "input616", "input617", "input618", "input621", "input622", "input623", "input625", "input629", "input631", "input632", "input633", "input634", "input637", "input639", "input641", "input643", "input644", "input645", "input646", "input647", "input650", "input651", "input652", "input654", "input656", "input658", "input659", "input660", "input661", "input662", "input663", "input665", "input666", "input667", "input670", "input671", "input673", "input675", "input676", "input678", "input679", "input680", "load_slew13865", "load_slew13867", "load_slew13868", "load_slew13869", "load_slew13870", "load_slew13872", "load_slew13874", "load_slew13875", "load_slew13876", "load_slew13878", "load_slew13879", "load_slew13881", "load_slew13882", "load_slew13883", "load_slew13884", "load_slew13885", "load_slew13888", "load_slew13889", "load_slew13890", "load_slew13892", "load_slew13893", "load_slew13894", "load_slew13895", "load_slew13897", "load_slew13898", "load_slew13899", "load_slew13900", "load_slew13901", "load_slew13903", "load_slew13904", "load_slew13905", "load_slew13906", "load_slew13907", "load_slew13908", "load_slew13910", "load_slew13911", "load_slew13912", "load_slew13913", "load_slew13915", "load_slew13917", "load_slew13918", "load_slew13919", "load_slew13920", "load_slew13921", "load_slew13923", "load_slew13924", "load_slew13925", "load_slew13926", "load_slew13928", "load_slew13929", "load_slew13930", "load_slew13931", "load_slew13932", "load_slew13933", "load_slew13934", "load_slew13935", "load_slew13936", "load_slew13937", "load_slew13938", "load_slew13940", "load_slew13941", "load_slew13943", "load_slew13944", "load_slew13945", "load_slew13946", "load_slew13947", "load_slew13948", "load_slew13949", "load_slew14079", "load_slew14084", "load_slew14085", "load_slew14250", "load_slew14255", "load_slew14285", "load_slew15235", "load_slew15236", "load_slew15249", "load_slew15250", "load_slew15946", "load_slew15947", "load_slew16384", "load_slew20534", "load_slew20537", "load_slew20753", "load_slew20754", "load_slew20798", "load_slew20807", "load_slew20816", "load_slew22051", "load_slew22932", "load_slew23298", "load_slew23554", "load_slew24136", "load_slew26355", "load_slew27523", "load_slew27800", "load_slew27801", "load_slew28101", "output1086", "output1088", "output1089", "output1090", "output1091", "output1092", "output1093", "output1096", "output1097", "output1099", "output1100", "output1102", "output1103", "output1104", "output1105", "output1106", "output1107", "output1108", "output1109", "output1110", "output1111", "output1112", "output1113", "output1114", "output1115", "output1116", "output1117", "output1118", "output1119", "output1266", "output1267", "output1268", "output1269", "output1270", "output1271", "output1272", "output1273", "output1274", "output1275", "output1276", "output1277", "output1278", "output1279", "output1280", "output1281", "output1282", "output1283", "output1284", "output1285", "output1286", "output1287", "output1288", "output1289", "output1290", "output1291", "output1292", "output1293", "output1294", "output1295", "output1296", "output1297", "output1298", "output1299", "output1300", "output1301", "output1302", "output1303", "output1304", "output1305", "output1306", "output1307", "output1308", "output1309", "output1310", "output1311", "output1312", "output1313", "output1314", "output1315", "output1316", "output1317", "output1318", "output1319", "output1320", "output1321", "output1322", "output1323", "output1324", "output1325", "output1326", "output1327", "output1328", "output1329", "output1330", "output1331", "output1332", "output1333", "output1334", "output1335", "output1336", "output1337", "output1338", "output1339", "output1341", "output1342", "output1411", "rebuffer1422", "rebuffer1521", "rebuffer2271", "rebuffer2574", "rebuffer30630", "rebuffer3720", "rebuffer4995", "rebuffer5299", "rebuffer5300", "rebuffer5301", "rebuffer6381", "rebuffer6466", "rebuffer6563", "rebuffer6564", "rebuffer6565", "rebuffer6566", "rebuffer6568", "rebuffer6569", "rebuffer6570", "rebuffer6571", "rebuffer6572", "rebuffer6573", "rebuffer6574", "rebuffer6575", "rebuffer6576", "rebuffer6577", "rebuffer6578", "rebuffer6581", "rebuffer6582", "rebuffer6585", "rebuffer6587", "rebuffer6588", "rebuffer6590", "rebuffer6594", "rebuffer6596", "rebuffer6597", "rebuffer6600", "rebuffer6605", "rebuffer6606", "rebuffer6607", "rebuffer6608", "rebuffer6609", "rebuffer6610", "rebuffer6611", "rebuffer6612", "rebuffer6613", "rebuffer6614", "rebuffer6617", "rebuffer6618", "rebuffer6619", "rebuffer6620", "rebuffer6629", "rebuffer6632", "rebuffer8662", "rebuffer8760", "rebuffer8762", "rebuffer9022", "rebuffer9023", "rebuffer9366", "rebuffer9367", "rebuffer9368", "rebuffer9369", "rebuffer9503", "rebuffer9504", "rebuffer9508", "rebuffer9509", "rebuffer9510", "rebuffer9511", "rebuffer9512", "rebuffer9513", "rebuffer9514", "rebuffer9515", "rebuffer9516", "rebuffer9517", "rebuffer9518", "rebuffer9519", "rebuffer9520", "rebuffer9562", "rebuffer9563", "rebuffer9564", "rebuffer9565", "rebuffer9566", "rebuffer9567", "rebuffer9568", "rebuffer9569", "rebuffer9570", "rebuffer9571", "rebuffer9572", "rebuffer9573", "rebuffer9574", "rebuffer9575", "rebuffer9576", "remap11104", "u_port_map.g_in_channel[2].u_channel.tp_data[47]$_DFFE_PP_", "u_port_map.u_credit.tp_eg_credit[40]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[43]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[55]$_SDFF_PP0_", "wire29977", "wire30009", "wire34631", "wire34642", "wire35290", "_53325_", "_56457_", "_56458_", "_56461_", "_56462_", "_56463_", "_56465_", "_56466_", "_56467_", "_56468_", "_56469_", "_56470_", "_56704_", "_56706_", "_58421_", "_58422_", "_58423_", "_58424_", "_58428_", "_58440_", "_58441_", "_59053_", "_59054_", "_59055_", "_59056_", "_59057_", "_60724_", "_60726_", "_60727_", "_62471_", "_62529_", "_62530_", "_62612_", "_62614_", "_62615_", "_62616_", "_62618_", "_62619_", "_62628_", "_62630_", "_62631_", "_62632_", "_62634_", "_62635_", "_62642_", "_62644_", "_62645_", "_62650_", "_62652_", "_62653_", "_62658_", "_62659_", "_62661_", "_62662_", "_62664_", "_62665_", "hold11663", "hold11664", "hold11665", "hold11675", "hold11676", "hold11677", "hold11678", "hold11679", "hold11680", "hold11684", "hold11685", "hold11686", "hold11699", "hold11700", "hold11701", "hold11973", "hold11974", "hold11975", "hold11976", "hold11978", "hold11979", "hold11985", "hold11986", "hold11988", "hold12005", "hold12011", "hold12023", "hold12024", "hold12025", "hold12027", "hold12028", "hold12029", "hold12097", "hold12098", "hold12099", "hold12100", "hold12138", "hold12139", "hold12170", "hold12171", "hold12756", "hold12757", "hold12777", "hold12816", "hold12817", "hold12856", "hold12956", "hold13070", "hold13107", "hold13108", "hold13109", "hold13179", "hold13180", "hold13181", "hold13182", "hold13183", "hold13184", "hold13392", "hold13393", "hold13394", "hold31185", "hold31217", "hold31291", "hold31293", "hold31296", "hold31299", "hold31302", "hold31306", "hold31309", "hold31337", "hold31354", "hold31361", "hold31373", "hold31374", "hold31442", "hold31462", "hold31464", "hold31499", "hold31547", "hold31614", "hold31630", "hold31632", "hold31641", "hold31642", "hold31643", "hold31644", "hold31645", "hold31646", "hold31647", "hold31648", "hold31650", "hold31651", "hold31652", "hold31653", "hold31654", "hold31655", "hold31656", "hold31657", "hold31659", "hold32242", "hold32243", "hold32246", "hold32247", "hold32252", "hold32266", "hold32308", "hold32366", "hold32474", "hold32509", "hold32578", "hold32593", "hold32604", "hold32718", "hold33321", "hold33322", "hold33423", "hold33425", "hold33429", "hold33468", "hold33470", "hold33913", "hold34645", "hold34648", "hold34659", "hold34663", "hold34666", "hold34668", "hold34669", "hold34671", "hold34674", "hold34676", "hold34679", "hold34680", "hold34681", "hold34683", "hold34684", "hold34685", "hold34686", "hold34687", "hold34775", "hold34780", "hold34782", "hold34783", "hold34786", "hold34788", "hold34791", "hold34795", "hold34818", "hold34819", "hold34824", "hold34835", "hold34859", "hold34867", "hold34869", "hold34878", "input550", "input561", "input570", "input575", "input596", "load_slew14206", "load_slew14264", "load_slew22095", "load_slew24126", "load_slew26046", "load_slew27787", "load_slew27817", "rebuffer11385", "rebuffer6382", "rebuffer9025", "u_port_map.g_eg_channel[2].u_channel.entry0[6]", "u_port_map.g_eg_channel[2].u_channel.tp_ready", "u_port_map.g_eg_channel[2].u_channel.valid0", "u_port_map.g_eg_channel[2].u_channel.valid1", "u_port_map.g_in_channel[2].u_channel.count[0]", "u_port_map.g_in_channel[2].u_channel.count[1]", "u_port_map.g_in_channel[2].u_channel.tp_conn[0]", "u_port_map.g_in_channel[2].u_channel.tp_conn[1]", "u_port_map.g_in_channel[2].u_channel.tp_conn[2]", "u_port_map.g_in_channel[2].u_channel.tp_conn[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[12]", "u_port_map.g_in_channel[2].u_channel.tp_eof", "u_port_map.g_in_channel[2].u_channel.tp_err", "u_port_map.g_in_channel[2].u_channel.tp_half", "u_port_map.g_in_channel[2].u_channel.tp_sof", "u_port_map.g_in_channel[2].u_channel.valid_copy[0]", "u_port_map.g_in_channel[2].u_channel.valid_copy[1]", "u_port_map.g_in_channel[2].u_channel.valid_copy[2]", "u_port_map.g_in_channel[2].u_channel.valid_copy[3]", "u_port_map.g_in_channel[2].u_channel.write_ptr", "u_port_map.g_in_channel[3].u_channel.count[1]", "u_port_map.g_in_channel[3].u_channel.tp_eof", "u_port_map.g_in_channel[3].u_channel.tp_err", "u_port_map.g_in_channel[3].u_channel.tp_half", "u_port_map.g_in_channel[3].u_channel.tp_sof"]
reason = "the late change moves the pins of transport channels 2 and 3 west, so their west neighbours along the edge change, and the ECO places the port buffers under the moved pins and legalizes the cells that it sizes; it rewrites the logic after the late transport inputs so that each input comes last, with the same next state of every register, which changes the logic before the registers listed and behind the clock gates whose enables it rewrites, and the equivalence proof of the ECO netlist against the RTL checks those functions"
