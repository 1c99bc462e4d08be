# Written by eco/write_frozen.py from the base's and the ECO revision's routed DEFs; edit the script, not this file.
# 326 moved pins, 4 pins with a new west neighbour, 1121 moved cells, 0 removed cells.

[frozen]
start = "build/sas_link/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tp_eg2_conn[0]", "tp_eg2_conn[1]", "tp_eg2_conn[2]", "tp_eg2_conn[3]", "tp_eg2_credit[0]", "tp_eg2_credit[10]", "tp_eg2_credit[11]", "tp_eg2_credit[12]", "tp_eg2_credit[13]", "tp_eg2_credit[14]", "tp_eg2_credit[15]", "tp_eg2_credit[1]", "tp_eg2_credit[2]", "tp_eg2_credit[3]", "tp_eg2_credit[4]", "tp_eg2_credit[5]", "tp_eg2_credit[6]", "tp_eg2_credit[7]", "tp_eg2_credit[8]", "tp_eg2_credit[9]", "tp_eg2_data[0]", "tp_eg2_data[10]", "tp_eg2_data[11]", "tp_eg2_data[12]", "tp_eg2_data[13]", "tp_eg2_data[14]", "tp_eg2_data[15]", "tp_eg2_data[16]", "tp_eg2_data[17]", "tp_eg2_data[18]", "tp_eg2_data[19]", "tp_eg2_data[1]", "tp_eg2_data[20]", "tp_eg2_data[21]", "tp_eg2_data[22]", "tp_eg2_data[23]", "tp_eg2_data[24]", "tp_eg2_data[25]", "tp_eg2_data[26]", "tp_eg2_data[27]", "tp_eg2_data[28]", "tp_eg2_data[29]", "tp_eg2_data[2]", "tp_eg2_data[30]", "tp_eg2_data[31]", "tp_eg2_data[32]", "tp_eg2_data[33]", "tp_eg2_data[34]", "tp_eg2_data[35]", "tp_eg2_data[36]", "tp_eg2_data[37]", "tp_eg2_data[38]", "tp_eg2_data[39]", "tp_eg2_data[3]", "tp_eg2_data[40]", "tp_eg2_data[41]", "tp_eg2_data[42]", "tp_eg2_data[43]", "tp_eg2_data[44]", "tp_eg2_data[45]", "tp_eg2_data[46]", "tp_eg2_data[47]", "tp_eg2_data[48]", "tp_eg2_data[49]", "tp_eg2_data[4]", "tp_eg2_data[50]", "tp_eg2_data[51]", "tp_eg2_data[52]", "tp_eg2_data[53]", "tp_eg2_data[54]", "tp_eg2_data[55]", "tp_eg2_data[56]", "tp_eg2_data[57]", "tp_eg2_data[58]", "tp_eg2_data[59]", "tp_eg2_data[5]", "tp_eg2_data[60]", "tp_eg2_data[61]", "tp_eg2_data[62]", "tp_eg2_data[63]", "tp_eg2_data[6]", "tp_eg2_data[7]", "tp_eg2_data[8]", "tp_eg2_data[9]", "tp_eg2_eof", "tp_eg2_half", "tp_eg2_ready", "tp_eg2_sof", "tp_eg2_valid", "tp_eg3_conn[0]", "tp_eg3_conn[1]", "tp_eg3_conn[2]", "tp_eg3_conn[3]", "tp_eg3_credit[0]", "tp_eg3_credit[10]", "tp_eg3_credit[11]", "tp_eg3_credit[12]", "tp_eg3_credit[13]", "tp_eg3_credit[14]", "tp_eg3_credit[15]", "tp_eg3_credit[1]", "tp_eg3_credit[2]", "tp_eg3_credit[3]", "tp_eg3_credit[4]", "tp_eg3_credit[5]", "tp_eg3_credit[6]", "tp_eg3_credit[7]", "tp_eg3_credit[8]", "tp_eg3_credit[9]", "tp_eg3_data[0]", "tp_eg3_data[10]", "tp_eg3_data[11]", "tp_eg3_data[12]", "tp_eg3_data[13]", "tp_eg3_data[14]", "tp_eg3_data[15]", "tp_eg3_data[16]", "tp_eg3_data[17]", "tp_eg3_data[18]", "tp_eg3_data[19]", "tp_eg3_data[1]", "tp_eg3_data[20]", "tp_eg3_data[21]", "tp_eg3_data[22]", "tp_eg3_data[23]", "tp_eg3_data[24]", "tp_eg3_data[25]", "tp_eg3_data[26]", "tp_eg3_data[27]", "tp_eg3_data[28]", "tp_eg3_data[29]", "tp_eg3_data[2]", "tp_eg3_data[30]", "tp_eg3_data[31]", "tp_eg3_data[32]", "tp_eg3_data[33]", "tp_eg3_data[34]", "tp_eg3_data[35]", "tp_eg3_data[36]", "tp_eg3_data[37]", "tp_eg3_data[38]", "tp_eg3_data[39]", "tp_eg3_data[3]", "tp_eg3_data[40]", "tp_eg3_data[41]", "tp_eg3_data[42]", "tp_eg3_data[43]", "tp_eg3_data[44]", "tp_eg3_data[45]", "tp_eg3_data[46]", "tp_eg3_data[47]", "tp_eg3_data[48]", "tp_eg3_data[49]", "tp_eg3_data[4]", "tp_eg3_data[50]", "tp_eg3_data[51]", "tp_eg3_data[52]", "tp_eg3_data[53]", "tp_eg3_data[54]", "tp_eg3_data[55]", "tp_eg3_data[56]", "tp_eg3_data[57]", "tp_eg3_data[58]", "tp_eg3_data[59]", "tp_eg3_data[5]", "tp_eg3_data[60]", "tp_eg3_data[61]", "tp_eg3_data[62]", "tp_eg3_data[63]", "tp_eg3_data[6]", "tp_eg3_data[7]", "tp_eg3_data[8]", "tp_eg3_data[9]", "tp_eg3_eof", "tp_eg3_half", "tp_eg3_ready", "tp_eg3_sof", "tp_eg3_valid", "tp_in2_conn[0]", "tp_in2_conn[1]", "tp_in2_conn[2]", "tp_in2_conn[3]", "tp_in2_data[0]", "tp_in2_data[10]", "tp_in2_data[11]", "tp_in2_data[12]", "tp_in2_data[13]", "tp_in2_data[14]", "tp_in2_data[15]", "tp_in2_data[16]", "tp_in2_data[17]", "tp_in2_data[18]", "tp_in2_data[19]", "tp_in2_data[1]", "tp_in2_data[20]", "tp_in2_data[21]", "tp_in2_data[22]", "tp_in2_data[23]", "tp_in2_data[24]", "tp_in2_data[25]", "tp_in2_data[26]", "tp_in2_data[27]", "tp_in2_data[28]", "tp_in2_data[29]", "tp_in2_data[2]", "tp_in2_data[30]", "tp_in2_data[31]", "tp_in2_data[32]", "tp_in2_data[33]", "tp_in2_data[34]", "tp_in2_data[35]", "tp_in2_data[36]", "tp_in2_data[37]", "tp_in2_data[38]", "tp_in2_data[39]", "tp_in2_data[3]", "tp_in2_data[40]", "tp_in2_data[41]", "tp_in2_data[42]", "tp_in2_data[43]", "tp_in2_data[44]", "tp_in2_data[45]", "tp_in2_data[46]", "tp_in2_data[47]", "tp_in2_data[48]", "tp_in2_data[49]", "tp_in2_data[4]", "tp_in2_data[50]", "tp_in2_data[51]", "tp_in2_data[52]", "tp_in2_data[53]", "tp_in2_data[54]", "tp_in2_data[55]", "tp_in2_data[56]", "tp_in2_data[57]", "tp_in2_data[58]", "tp_in2_data[59]", "tp_in2_data[5]", "tp_in2_data[60]", "tp_in2_data[61]", "tp_in2_data[62]", "tp_in2_data[63]", "tp_in2_data[6]", "tp_in2_data[7]", "tp_in2_data[8]", "tp_in2_data[9]", "tp_in2_eof", "tp_in2_err", "tp_in2_half", "tp_in2_ready", "tp_in2_sof", "tp_in2_valid", "tp_in3_conn[0]", "tp_in3_conn[1]", "tp_in3_conn[2]", "tp_in3_conn[3]", "tp_in3_data[0]", "tp_in3_data[10]", "tp_in3_data[11]", "tp_in3_data[12]", "tp_in3_data[13]", "tp_in3_data[14]", "tp_in3_data[15]", "tp_in3_data[16]", "tp_in3_data[17]", "tp_in3_data[18]", "tp_in3_data[19]", "tp_in3_data[1]", "tp_in3_data[20]", "tp_in3_data[21]", "tp_in3_data[22]", "tp_in3_data[23]", "tp_in3_data[24]", "tp_in3_data[25]", "tp_in3_data[26]", "tp_in3_data[27]", "tp_in3_data[28]", "tp_in3_data[29]", "tp_in3_data[2]", "tp_in3_data[30]", "tp_in3_data[31]", "tp_in3_data[32]", "tp_in3_data[33]", "tp_in3_data[34]", "tp_in3_data[35]", "tp_in3_data[36]", "tp_in3_data[37]", "tp_in3_data[38]", "tp_in3_data[39]", "tp_in3_data[3]", "tp_in3_data[40]", "tp_in3_data[41]", "tp_in3_data[42]", "tp_in3_data[43]", "tp_in3_data[44]", "tp_in3_data[45]", "tp_in3_data[46]", "tp_in3_data[47]", "tp_in3_data[48]", "tp_in3_data[49]", "tp_in3_data[4]", "tp_in3_data[50]", "tp_in3_data[51]", "tp_in3_data[52]", "tp_in3_data[53]", "tp_in3_data[54]", "tp_in3_data[55]", "tp_in3_data[56]", "tp_in3_data[57]", "tp_in3_data[58]", "tp_in3_data[59]", "tp_in3_data[5]", "tp_in3_data[60]", "tp_in3_data[61]", "tp_in3_data[62]", "tp_in3_data[63]", "tp_in3_data[6]", "tp_in3_data[7]", "tp_in3_data[8]", "tp_in3_data[9]", "tp_in3_eof", "tp_in3_err", "tp_in3_half", "tp_in3_ready", "tp_in3_sof", "tp_in3_valid", "ahb_haddr[0]", "core_clk", "sd_tx_data[120]", "sd_tx_data[40]", "_36769_", "_36771_", "_36775_", "_36783_", "_36787_", "_36788_", "_36791_", "_36818_", "_36974_", "_36986_", "_36995_", "_36997_", "_37004_", "_37022_", "_37025_", "_37034_", "_37053_", "_37130_", "_37224_", "_37226_", "_37293_", "_37297_", "_38236_", "_38404_", "_38642_", "_40386_", "_40516_", "_40737_", "_43150_", "_43154_", "_43196_", "_43197_", "_43251_", "_43252_", "_43293_", "_43294_", "_43296_", "_43298_", "_43350_", "_47308_", "_48013_", "_48053_", "_48055_", "_48074_", "_48075_", "_48090_", "_48091_", "_48105_", "_48107_", "_48115_", "_48123_", "_48685_", "_48715_", "_49053_", "_49396_", "_49406_", "_49500_", "_49521_", "_49930_", "_50299_", "_50327_", "_50328_", "_50455_", "_50483_", "_50962_", "_51205_", "_51927_", "_51973_", "_52294_", "_52305_", "_52397_", "_53394_", "_54022_", "_54120_", "_54467_", "_54996_", "_55458_", "_55501_", "_55609_", "_55626_", "_55846_", "_55847_", "_55969_", "_56112_", "_57801_", "_57856_", "_60892_", "_60980_", "_60981_", "_60982_", "_61500_", "_61520_", "_61562_", "_61750_", "_61773_", "_61867_", "_62115_", "_62755_", "_62756_", "hold11724", "hold11726", "hold11727", "hold11728", "hold11729", "hold11730", "hold11731", "hold11732", "hold11733", "hold11738", "hold11744", "hold11746", "hold11748", "hold11749", "hold11750", "hold11751", "hold11752", "hold11754", "hold11755", "hold11757", "hold11758", "hold11764", "hold11765", "hold11766", "hold11796", "hold11801", "hold11802", "hold11805", "hold11806", "hold11807", "hold11808", "hold11809", "hold11810", "hold11814", "hold11817", "hold11818", "hold11819", "hold11822", "hold11823", "hold11839", "hold11852", "hold11853", "hold11878", "hold11886", "hold11900", "hold11901", "hold12014", "hold12036", "hold12075", "hold12099", "hold12176", "hold12186", "hold12230", "hold12441", "hold12575", "hold12583", "hold12589", "hold12609", "hold12616", "hold12637", "hold12639", "hold12643", "hold12647", "hold12648", "hold12653", "hold12655", "hold12740", "hold12747", "hold12775", "hold12853", "hold12943", "hold12944", "hold12971", "hold13067", "hold13079", "hold13089", "hold13091", "hold13093", "hold13095", "hold13099", "hold13101", "hold13103", "hold13105", "hold13107", "hold13111", "hold13113", "hold13115", "hold13119", "hold13121", "hold13123", "hold13125", "hold13126", "hold13127", "hold13129", "hold13131", "hold13133", "hold13135", "hold13137", "hold13141", "hold13143", "hold13145", "hold13147", "hold13149", "hold13151", "hold13153", "hold13155", "hold13157", "hold13159", "hold13161", "hold13168", "hold13183", "hold13250", "hold13253", "hold13254", "hold13255", "hold13258", "hold13260", "hold13262", "hold13264", "hold13266", "hold13268", "hold13270", "hold13272", "hold13273", "hold13274", "hold13276", "hold13278", "hold13280", "hold13282", "hold13284", "hold13286", "hold13288", "hold13290", "hold13292", "hold13294", "hold13296", "hold13298", "hold13300", "hold13302", "hold13304", "hold13306", "hold13308", "hold13310", "hold13312", "hold13314", "hold13316", "hold13318", "hold13351", "hold13402", "hold13574", "hold13578", "hold13580", "hold30788", "hold30909", "hold30910", "hold30921", "hold31060", "hold31335", "hold31336", "hold31443", "hold31850", "hold32124", "hold32162", "hold32217", "hold32229", "hold32242", "hold32284", "hold32286", "hold32304", "hold32306", "hold32346", "hold32402", "hold32415", "hold32429", "hold32502", "hold32548", "hold32591", "hold32603", "hold32613", "hold32622", "hold32640", "hold32643", "hold32647", "hold32657", "hold32669", "hold32722", "hold32733", "hold32749", "hold33101", "hold33120", "hold33208", "hold33278", "hold33320", "hold33333", "hold33336", "hold33340", "hold33344", "hold33345", "hold33368", "hold33398", "hold33413", "hold33485", "hold33675", "input315", "input358", "input386", "input457", "input459", "input460", "input461", "input470", "input475", "input493", "input501", "input503", "input508", "input509", "input510", "input511", "input512", "input513", "input517", "input518", "input519", "input520", "input525", "input527", "input529", "input530", "input531", "input532", "input539", "input548", "input552", "input553", "input56", "input567", "input572", "input573", "input579", "input587", "input594", "input595", "input598", "input600", "input63", "input633", "input636", "input641", "input650", "input663", "input664", "input669", "input672", "input676", "input70", "load_slew10041", "load_slew10114", "load_slew10124", "load_slew13680", "load_slew13799", "load_slew13801", "load_slew13803", "load_slew13804", "load_slew13806", "load_slew13808", "load_slew13810", "load_slew13812", "load_slew13813", "load_slew13815", "load_slew13817", "load_slew13818", "load_slew13820", "load_slew13822", "load_slew13824", "load_slew13826", "load_slew13828", "load_slew13830", "load_slew13832", "load_slew13834", "load_slew13836", "load_slew13838", "load_slew13840", "load_slew13841", "load_slew13843", "load_slew13845", "load_slew13847", "load_slew13849", "load_slew13851", "load_slew13853", "load_slew13855", "load_slew13857", "load_slew13859", "load_slew13861", "load_slew13863", "load_slew13865", "load_slew13867", "load_slew13869", "load_slew13871", "load_slew13873", "load_slew13874", "load_slew13876", "load_slew13878", "load_slew13879", "load_slew13881", "load_slew13883", "load_slew13885", "load_slew13887", "load_slew13888", "load_slew14004", "load_slew14007", "load_slew14008", "load_slew14010", "load_slew14014", "load_slew14175", "load_slew14177", "load_slew14184", "load_slew14197", "load_slew14242", "load_slew14317", "load_slew14320", "load_slew14380", "load_slew14387", "load_slew14427", "load_slew14428", "load_slew14431", "load_slew14434", "load_slew14435", "load_slew14440", "load_slew14445", "load_slew14459", "load_slew14502", "load_slew14512", "load_slew14531", "load_slew14544", "load_slew14571", "load_slew14577", "load_slew14588", "load_slew14600", "load_slew14603", "load_slew14605", "load_slew14610", "load_slew14613", "load_slew14633", "load_slew14693", "load_slew14695", "load_slew14696", "load_slew14697", "load_slew14702", "load_slew14705", "load_slew14717", "load_slew14735", "load_slew14745", "load_slew14807", "load_slew14811", "load_slew15294", "load_slew15357", "load_slew15366", "load_slew15372", "load_slew15376", "load_slew15403", "load_slew15428", "load_slew15432", "load_slew15441", "load_slew15446", "load_slew15524", "load_slew15816", "load_slew15826", "load_slew16017", "load_slew16030", "load_slew16059", "load_slew16080", "load_slew16083", "load_slew16084", "load_slew16088", "load_slew16124", "load_slew16168", "load_slew16170", "load_slew16328", "load_slew16371", "load_slew16454", "load_slew16464", "load_slew16508", "load_slew16620", "load_slew16635", "load_slew16637", "load_slew16656", "load_slew16744", "load_slew16993", "load_slew16996", "load_slew17066", "load_slew17130", "load_slew17135", "load_slew17587", "load_slew17595", "load_slew17605", "load_slew17739", "load_slew17740", "load_slew17956", "load_slew18014", "load_slew18396", "load_slew18400", "load_slew18455", "load_slew18634", "load_slew18950", "load_slew19406", "load_slew19407", "load_slew19421", "load_slew20533", "load_slew20614", "load_slew20617", "load_slew20638", "load_slew20646", "load_slew20650", "load_slew20805", "load_slew21421", "load_slew21458", "load_slew21568", "load_slew21580", "load_slew21795", "load_slew21800", "load_slew21932", "load_slew22682", "load_slew22728", "load_slew22747", "load_slew22749", "load_slew22883", "load_slew22909", "load_slew23109", "load_slew23133", "load_slew23399", "load_slew23714", "load_slew24109", "load_slew24256", "load_slew24277", "load_slew24387", "load_slew24397", "load_slew24464", "load_slew24582", "load_slew25089", "load_slew25507", "load_slew25977", "load_slew27020", "load_slew27290", "load_slew27494", "load_slew27497", "load_slew27498", "load_slew27499", "load_slew27501", "load_slew27502", "load_slew27503", "load_slew27504", "load_slew27506", "load_slew27508", "load_slew27509", "load_slew27523", "load_slew27526", "load_slew27533", "load_slew27539", "load_slew27543", "load_slew27566", "load_slew27567", "load_slew27570", "load_slew27571", "load_slew27572", "load_slew27580", "load_slew27584", "load_slew27596", "load_slew27599", "load_slew27603", "load_slew27605", "load_slew27612", "load_slew27638", "load_slew27639", "load_slew27645", "load_slew27653", "load_slew27654", "load_slew27655", "load_slew27663", "load_slew27981", "load_slew28036", "load_slew28052", "load_slew28092", "load_slew28110", "load_slew28172", "load_slew28306", "load_slew28333", "load_slew28552", "load_slew28554", "load_slew28556", "load_slew28563", "load_slew28658", "load_slew28660", "load_slew28680", "load_slew28750", "load_slew28773", "load_slew28885", "load_slew28912", "load_slew28949", "load_slew29002", "load_slew29061", "load_slew29105", "load_slew29736", "load_slew29770", "load_slew29796", "load_slew29828", "load_slew29848", "load_slew29897", "load_slew40951", "load_slew40955", "load_slew40956", "load_slew40957", "load_slew40963", "load_slew40965", "load_slew40966", "load_slew40967", "load_slew40968", "load_slew40969", "load_slew40974", "load_slew40975", "load_slew40978", "load_slew40980", "load_slew41000", "load_slew41006", "load_slew41010", "load_slew41075", "load_slew41087", "load_slew41259", "output1012", "output1015", "output1051", "output1081", "output1082", "output1083", "output1084", "output1085", "output1086", "output1087", "output1088", "output1089", "output1090", "output1091", "output1092", "output1093", "output1094", "output1095", "output1097", "output1098", "output1099", "output1100", "output1101", "output1102", "output1103", "output1104", "output1105", "output1106", "output1107", "output1108", "output1109", "output1110", "output1111", "output1112", "output1113", "output1114", "output1115", "output1152", "output1194", "output1195", "output1197", "output1198", "output1199", "output1200", "output1202", "output1203", "output1204", "output1205", "output1206", "output1207", "output1208", "output1209", "output1213", "output1215", "output1216", "output1218", "output1219", "output1221", "output1224", "output1226", "output1228", "output1230", "output1237", "output1241", "output1253", "output1254", "output1262", "output1263", "output1264", "output1265", "output1266", "output1267", "output1268", "output1269", "output1270", "output1271", "output1272", "output1273", "output1274", "output1275", "output1276", "output1277", "output1278", "output1279", "output1280", "output1281", "output1282", "output1283", "output1284", "output1285", "output1286", "output1287", "output1288", "output1289", "output1290", "output1291", "output1292", "output1293", "output1294", "output1295", "output1296", "output1297", "output1298", "output1299", "output1300", "output1301", "output1302", "output1303", "output1304", "output1305", "output1306", "output1307", "output1308", "output1309", "output1310", "output1311", "output1312", "output1313", "output1314", "output1315", "output1316", "output1317", "output1318", "output1319", "output1320", "output1321", "output1322", "output1323", "output1324", "output1325", "output1326", "output1327", "output1328", "output1329", "output1330", "output1331", "output1332", "output1333", "output1334", "output1335", "output1336", "output1337", "output1338", "output1342", "output1400", "output1404", "output1405", "output1407", "output714", "rebuffer10286", "rebuffer10301", "rebuffer10312", "rebuffer10467", "rebuffer10939", "rebuffer10991", "rebuffer11073", "rebuffer11113", "rebuffer2017", "rebuffer2128", "rebuffer2134", "rebuffer2135", "rebuffer2139", "rebuffer2140", "rebuffer2158", "rebuffer2166", "rebuffer2175", "rebuffer2323", "rebuffer2375", "rebuffer2386", "rebuffer2400", "rebuffer2419", "rebuffer2464", "rebuffer2481", "rebuffer2493", "rebuffer2498", "rebuffer2512", "rebuffer2528", "rebuffer2536", "rebuffer2623", "rebuffer2738", "rebuffer2748", "rebuffer2774", "rebuffer2787", "rebuffer2823", "rebuffer2901", "rebuffer2985", "rebuffer3136", "rebuffer34162", "rebuffer34163", "rebuffer34165", "rebuffer34167", "rebuffer34168", "rebuffer34169", "rebuffer34170", "rebuffer34171", "rebuffer34174", "rebuffer34175", "rebuffer34179", "rebuffer34192", "rebuffer34212", "rebuffer34216", "rebuffer34219", "rebuffer34221", "rebuffer34226", "rebuffer34227", "rebuffer34235", "rebuffer3470", "rebuffer3488", "rebuffer4652", "rebuffer4662", "rebuffer5304", "rebuffer5352", "rebuffer5451", "rebuffer5453", "rebuffer5576", "rebuffer5593", "rebuffer5598", "rebuffer5600", "rebuffer5672", "rebuffer5682", "rebuffer5695", "rebuffer5710", "rebuffer5737", "rebuffer5773", "rebuffer5778", "rebuffer5780", "rebuffer5789", "rebuffer5798", "rebuffer6043", "rebuffer6133", "rebuffer6136", "rebuffer6139", "rebuffer6142", "rebuffer6143", "rebuffer6144", "rebuffer6148", "rebuffer6150", "rebuffer6229", "rebuffer6231", "rebuffer6233", "rebuffer6235", "rebuffer6237", "rebuffer6239", "rebuffer6240", "rebuffer6241", "rebuffer6242", "rebuffer6243", "rebuffer6245", "rebuffer6246", "rebuffer6247", "rebuffer6248", "rebuffer6249", "rebuffer6250", "rebuffer6251", "rebuffer6252", "rebuffer6253", "rebuffer6254", "rebuffer6255", "rebuffer6257", "rebuffer6258", "rebuffer6259", "rebuffer6260", "rebuffer6261", "rebuffer6262", "rebuffer6263", "rebuffer6264", "rebuffer6265", "rebuffer6266", "rebuffer6267", "rebuffer6269", "rebuffer6270", "rebuffer6271", "rebuffer6272", "rebuffer6273", "rebuffer6274", "rebuffer6275", "rebuffer6276", "rebuffer6277", "rebuffer6278", "rebuffer6279", "rebuffer6281", "rebuffer6282", "rebuffer6283", "rebuffer6284", "rebuffer6285", "rebuffer6286", "rebuffer6287", "rebuffer6288", "rebuffer6289", "rebuffer6290", "rebuffer6291", "rebuffer6292", "rebuffer6293", "rebuffer6294", "rebuffer6295", "rebuffer6296", "rebuffer6298", "rebuffer6300", "rebuffer6302", "rebuffer6303", "rebuffer6304", "rebuffer6766", "rebuffer6773", "rebuffer6869", "rebuffer6889", "rebuffer6995", "rebuffer7450", "rebuffer7768", "rebuffer7807", "rebuffer8112", "rebuffer8140", "rebuffer8469", "rebuffer8500", "rebuffer8502", "rebuffer8601", "rebuffer8615", "rebuffer8618", "rebuffer8623", "rebuffer8625", "rebuffer8626", "rebuffer8627", "rebuffer8696", "rebuffer8716", "rebuffer8756", "rebuffer8806", "rebuffer8829", "rebuffer9370", "rebuffer9430", "rebuffer9608", "rebuffer9609", "remap34395", "u_port_map.g_eg_channel[1].u_channel.data0[61]$_DFF_P_", "u_port_map.g_eg_channel[1].u_channel.data1[48]$_DFF_P_", "u_port_map.g_eg_channel[1].u_channel.data1[62]$_DFF_P_", "u_port_map.g_in_slot[13].u_buffer.back1[44]$_DFF_P_", "wire29297", "wire29300", "wire29302", "wire29303", "wire29304", "wire29305", "wire29310", "wire29311", "wire29313", "wire29315", "wire29317", "wire29322", "wire29333", "wire29350", "wire29363", "wire29366", "wire29371", "wire29377", "wire29382", "wire29407", "wire29409", "wire29412", "wire29438", "wire29439", "wire29570", "wire29575", "wire29577", "wire29578", "wire29582", "wire29584", "wire29586", "wire29587", "wire29591", "wire29593", "wire29601", "wire29623", "wire29638", "wire29652", "wire29729", "wire41140", "wire41141", "wire41142", "wire41144", "wire41145", "wire41147", "wire41148", "wire41150", "wire41151", "wire41153", "wire41170", "wire41176", "wire41179", "wire41183", "wire41186", "wire41188", "wire41192", "wire41194", "wire41196", "wire41197", "wire41198", "wire41199", "wire41200", "wire41203", "wire41204", "wire41205", "wire41206", "wire41209", "wire41211", "wire41212", "wire41215", "wire41216", "wire41217", "wire41220", "wire41222", "wire41223", "wire41224", "wire41225", "wire41226", "wire41228", "wire41229", "wire41232", "wire41234", "wire41236", "wire41237", "wire41239", "wire41240", "wire41242", "wire41243", "wire41244", "wire41245", "wire41246", "wire41247", "wire41248", "wire41252", "wire41255", "wire41257", "wire41265", "wire41269", "wire41270", "wire41273", "wire41279", "wire41280", "wire41281", "wire41282", "wire41283", "wire41285", "wire41287", "wire41291", "wire41292", "wire41293", "wire41294", "wire41295", "wire41296", "wire41299", "wire41302", "wire41304", "wire41305", "wire41306", "wire41307", "wire41308", "wire41309", "wire41310", "wire41312", "wire41313", "wire41315", "wire41316", "wire41318", "wire41319", "wire41320", "wire41322", "wire41323", "wire41324", "wire41326", "wire41327", "wire41331", "wire41332", "wire41333", "wire41334", "wire41335", "wire41336", "wire41337", "wire41338", "wire41342", "wire41343", "wire41345", "wire41348", "wire41351", "wire41353", "wire41355", "wire41356", "wire41357", "wire41358", "wire41361", "wire41362", "wire41367", "wire41368", "wire41370", "wire41371", "wire41372"]
reason = "the late change moves the pins of transport channels 2 and 3 west, so their west neighbours along the edge change, and the ECO places the port buffers under the moved pins and legalizes the cells that it sizes"
