# Written by eco/write_frozen.py from the base's and the ECO revision's routed DEFs; edit the script, not this file.
# 326 moved pins, 4 pins with a new west neighbour, 1051 moved cells, 141 removed cells, 176 registers with rewritten logic.

[frozen]
start = "build/sas_link/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tp_eg2_conn[0]", "tp_eg2_conn[1]", "tp_eg2_conn[2]", "tp_eg2_conn[3]", "tp_eg2_credit[0]", "tp_eg2_credit[10]", "tp_eg2_credit[11]", "tp_eg2_credit[12]", "tp_eg2_credit[13]", "tp_eg2_credit[14]", "tp_eg2_credit[15]", "tp_eg2_credit[1]", "tp_eg2_credit[2]", "tp_eg2_credit[3]", "tp_eg2_credit[4]", "tp_eg2_credit[5]", "tp_eg2_credit[6]", "tp_eg2_credit[7]", "tp_eg2_credit[8]", "tp_eg2_credit[9]", "tp_eg2_data[0]", "tp_eg2_data[10]", "tp_eg2_data[11]", "tp_eg2_data[12]", "tp_eg2_data[13]", "tp_eg2_data[14]", "tp_eg2_data[15]", "tp_eg2_data[16]", "tp_eg2_data[17]", "tp_eg2_data[18]", "tp_eg2_data[19]", "tp_eg2_data[1]", "tp_eg2_data[20]", "tp_eg2_data[21]", "tp_eg2_data[22]", "tp_eg2_data[23]", "tp_eg2_data[24]", "tp_eg2_data[25]", "tp_eg2_data[26]", "tp_eg2_data[27]", "tp_eg2_data[28]", "tp_eg2_data[29]", "tp_eg2_data[2]", "tp_eg2_data[30]", "tp_eg2_data[31]", "tp_eg2_data[32]", "tp_eg2_data[33]", "tp_eg2_data[34]", "tp_eg2_data[35]", "tp_eg2_data[36]", "tp_eg2_data[37]", "tp_eg2_data[38]", "tp_eg2_data[39]", "tp_eg2_data[3]", "tp_eg2_data[40]", "tp_eg2_data[41]", "tp_eg2_data[42]", "tp_eg2_data[43]", "tp_eg2_data[44]", "tp_eg2_data[45]", "tp_eg2_data[46]", "tp_eg2_data[47]", "tp_eg2_data[48]", "tp_eg2_data[49]", "tp_eg2_data[4]", "tp_eg2_data[50]", "tp_eg2_data[51]", "tp_eg2_data[52]", "tp_eg2_data[53]", "tp_eg2_data[54]", "tp_eg2_data[55]", "tp_eg2_data[56]", "tp_eg2_data[57]", "tp_eg2_data[58]", "tp_eg2_data[59]", "tp_eg2_data[5]", "tp_eg2_data[60]", "tp_eg2_data[61]", "tp_eg2_data[62]", "tp_eg2_data[63]", "tp_eg2_data[6]", "tp_eg2_data[7]", "tp_eg2_data[8]", "tp_eg2_data[9]", "tp_eg2_eof", "tp_eg2_half", "tp_eg2_ready", "tp_eg2_sof", "tp_eg2_valid", "tp_eg3_conn[0]", "tp_eg3_conn[1]", "tp_eg3_conn[2]", "tp_eg3_conn[3]", "tp_eg3_credit[0]", "tp_eg3_credit[10]", "tp_eg3_credit[11]", "tp_eg3_credit[12]", "tp_eg3_credit[13]", "tp_eg3_credit[14]", "tp_eg3_credit[15]", "tp_eg3_credit[1]", "tp_eg3_credit[2]", "tp_eg3_credit[3]", "tp_eg3_credit[4]", "tp_eg3_credit[5]", "tp_eg3_credit[6]", "tp_eg3_credit[7]", "tp_eg3_credit[8]", "tp_eg3_credit[9]", "tp_eg3_data[0]", "tp_eg3_data[10]", "tp_eg3_data[11]", "tp_eg3_data[12]", "tp_eg3_data[13]", "tp_eg3_data[14]", "tp_eg3_data[15]", "tp_eg3_data[16]", "tp_eg3_data[17]", "tp_eg3_data[18]", "tp_eg3_data[19]", "tp_eg3_data[1]", "tp_eg3_data[20]", "tp_eg3_data[21]", "tp_eg3_data[22]", "tp_eg3_data[23]", "tp_eg3_data[24]", "tp_eg3_data[25]", "tp_eg3_data[26]", "tp_eg3_data[27]", "tp_eg3_data[28]", "tp_eg3_data[29]", "tp_eg3_data[2]", "tp_eg3_data[30]", "tp_eg3_data[31]", "tp_eg3_data[32]", "tp_eg3_data[33]", "tp_eg3_data[34]", "tp_eg3_data[35]", "tp_eg3_data[36]", "tp_eg3_data[37]", "tp_eg3_data[38]", "tp_eg3_data[39]", "tp_eg3_data[3]", "tp_eg3_data[40]", "tp_eg3_data[41]", "tp_eg3_data[42]", "tp_eg3_data[43]", "tp_eg3_data[44]", "tp_eg3_data[45]", "tp_eg3_data[46]", "tp_eg3_data[47]", "tp_eg3_data[48]", "tp_eg3_data[49]", "tp_eg3_data[4]", "tp_eg3_data[50]", "tp_eg3_data[51]", "tp_eg3_data[52]", "tp_eg3_data[53]", "tp_eg3_data[54]", "tp_eg3_data[55]", "tp_eg3_data[56]", "tp_eg3_data[57]", "tp_eg3_data[58]", "tp_eg3_data[59]", "tp_eg3_data[5]", "tp_eg3_data[60]", "tp_eg3_data[61]", "tp_eg3_data[62]", "tp_eg3_data[63]", "tp_eg3_data[6]", "tp_eg3_data[7]", "tp_eg3_data[8]", "tp_eg3_data[9]", "tp_eg3_eof", "tp_eg3_half", "tp_eg3_ready", "tp_eg3_sof", "tp_eg3_valid", "tp_in2_conn[0]", "tp_in2_conn[1]", "tp_in2_conn[2]", "tp_in2_conn[3]", "tp_in2_data[0]", "tp_in2_data[10]", "tp_in2_data[11]", "tp_in2_data[12]", "tp_in2_data[13]", "tp_in2_data[14]", "tp_in2_data[15]", "tp_in2_data[16]", "tp_in2_data[17]", "tp_in2_data[18]", "tp_in2_data[19]", "tp_in2_data[1]", "tp_in2_data[20]", "tp_in2_data[21]", "tp_in2_data[22]", "tp_in2_data[23]", "tp_in2_data[24]", "tp_in2_data[25]", "tp_in2_data[26]", "tp_in2_data[27]", "tp_in2_data[28]", "tp_in2_data[29]", "tp_in2_data[2]", "tp_in2_data[30]", "tp_in2_data[31]", "tp_in2_data[32]", "tp_in2_data[33]", "tp_in2_data[34]", "tp_in2_data[35]", "tp_in2_data[36]", "tp_in2_data[37]", "tp_in2_data[38]", "tp_in2_data[39]", "tp_in2_data[3]", "tp_in2_data[40]", "tp_in2_data[41]", "tp_in2_data[42]", "tp_in2_data[43]", "tp_in2_data[44]", "tp_in2_data[45]", "tp_in2_data[46]", "tp_in2_data[47]", "tp_in2_data[48]", "tp_in2_data[49]", "tp_in2_data[4]", "tp_in2_data[50]", "tp_in2_data[51]", "tp_in2_data[52]", "tp_in2_data[53]", "tp_in2_data[54]", "tp_in2_data[55]", "tp_in2_data[56]", "tp_in2_data[57]", "tp_in2_data[58]", "tp_in2_data[59]", "tp_in2_data[5]", "tp_in2_data[60]", "tp_in2_data[61]", "tp_in2_data[62]", "tp_in2_data[63]", "tp_in2_data[6]", "tp_in2_data[7]", "tp_in2_data[8]", "tp_in2_data[9]", "tp_in2_eof", "tp_in2_err", "tp_in2_half", "tp_in2_ready", "tp_in2_sof", "tp_in2_valid", "tp_in3_conn[0]", "tp_in3_conn[1]", "tp_in3_conn[2]", "tp_in3_conn[3]", "tp_in3_data[0]", "tp_in3_data[10]", "tp_in3_data[11]", "tp_in3_data[12]", "tp_in3_data[13]", "tp_in3_data[14]", "tp_in3_data[15]", "tp_in3_data[16]", "tp_in3_data[17]", "tp_in3_data[18]", "tp_in3_data[19]", "tp_in3_data[1]", "tp_in3_data[20]", "tp_in3_data[21]", "tp_in3_data[22]", "tp_in3_data[23]", "tp_in3_data[24]", "tp_in3_data[25]", "tp_in3_data[26]", "tp_in3_data[27]", "tp_in3_data[28]", "tp_in3_data[29]", "tp_in3_data[2]", "tp_in3_data[30]", "tp_in3_data[31]", "tp_in3_data[32]", "tp_in3_data[33]", "tp_in3_data[34]", "tp_in3_data[35]", "tp_in3_data[36]", "tp_in3_data[37]", "tp_in3_data[38]", "tp_in3_data[39]", "tp_in3_data[3]", "tp_in3_data[40]", "tp_in3_data[41]", "tp_in3_data[42]", "tp_in3_data[43]", "tp_in3_data[44]", "tp_in3_data[45]", "tp_in3_data[46]", "tp_in3_data[47]", "tp_in3_data[48]", "tp_in3_data[49]", "tp_in3_data[4]", "tp_in3_data[50]", "tp_in3_data[51]", "tp_in3_data[52]", "tp_in3_data[53]", "tp_in3_data[54]", "tp_in3_data[55]", "tp_in3_data[56]", "tp_in3_data[57]", "tp_in3_data[58]", "tp_in3_data[59]", "tp_in3_data[5]", "tp_in3_data[60]", "tp_in3_data[61]", "tp_in3_data[62]", "tp_in3_data[63]", "tp_in3_data[6]", "tp_in3_data[7]", "tp_in3_data[8]", "tp_in3_data[9]", "tp_in3_eof", "tp_in3_err", "tp_in3_half", "tp_in3_ready", "tp_in3_sof", "tp_in3_valid", "ahb_haddr[0]", "core_clk", "sd_tx_data[120]", "sd_tx_data[40]", "_36956_", "_36963_", "_36965_", "_36967_", "_36968_", "_36969_", "_36971_", "_36972_", "_36976_", "_36979_", "_36982_", "_36992_", "_36998_", "_36999_", "_37000_", "_37001_", "_37006_", "_37008_", "_37012_", "_37019_", "_37020_", "_37022_", "_37023_", "_37026_", "_37028_", "_37030_", "_37031_", "_37033_", "_37034_", "_37037_", "_37038_", "_37042_", "_37043_", "_37044_", "_37045_", "_37049_", "_37050_", "_37051_", "_37052_", "_37058_", "_37060_", "_37061_", "_37062_", "_37064_", "_37065_", "_37066_", "_37067_", "_37068_", "_37069_", "_37072_", "_37073_", "_37075_", "_37080_", "_37153_", "_37167_", "_37177_", "_37178_", "_37184_", "_37188_", "_37201_", "_37206_", "_37211_", "_37213_", "_37215_", "_37219_", "_37220_", "_37221_", "_37227_", "_37228_", "_37229_", "_37230_", "_37233_", "_37237_", "_37244_", "_37251_", "_37252_", "_37255_", "_37256_", "_37262_", "_37268_", "_37271_", "_37273_", "_37278_", "_37279_", "_37280_", "_37282_", "_37284_", "_37286_", "_37289_", "_37331_", "_37332_", "_37335_", "_37342_", "_37343_", "_37346_", "_37351_", "_37352_", "_38194_", "_38197_", "_38198_", "_38200_", "_38203_", "_53751_", "_53929_", "_54073_", "_54107_", "_56518_", "_62833_", "_62860_", "_62972_", "_62987_", "_63011_", "hold12119", "hold12122", "hold12123", "hold12124", "hold12125", "hold12126", "hold12127", "hold12128", "hold12129", "hold12131", "hold12132", "hold12133", "hold12134", "hold12135", "hold12136", "hold12137", "hold12138", "hold12139", "hold12140", "hold12141", "hold12142", "hold12143", "hold12144", "hold12145", "hold12146", "hold12147", "hold12148", "hold12149", "hold12151", "hold12152", "hold12154", "hold12155", "hold12156", "hold12157", "hold12158", "hold12159", "hold12160", "hold12161", "hold12162", "hold12164", "hold12165", "hold12166", "hold12167", "hold12168", "hold12169", "hold12170", "hold12171", "hold12172", "hold12173", "hold12174", "hold12175", "hold12176", "hold12177", "hold12178", "hold12179", "hold12180", "hold12181", "hold12182", "hold12183", "hold12184", "hold12185", "hold12186", "hold12187", "hold12188", "hold12189", "hold12192", "hold12193", "hold12194", "hold12195", "hold12196", "hold12197", "hold12198", "hold12199", "hold12200", "hold12201", "hold12202", "hold12203", "hold12204", "hold12205", "hold12206", "hold12207", "hold12209", "hold12210", "hold12211", "hold12212", "hold12215", "hold12216", "hold12217", "hold12218", "hold12219", "hold12220", "hold12222", "hold12223", "hold12224", "hold12225", "hold12226", "hold12228", "hold12229", "hold12230", "hold12231", "hold12232", "hold12233", "hold12234", "hold12236", "hold12237", "hold12238", "hold12240", "hold12243", "hold12246", "hold12613", "hold12614", "hold12615", "hold12617", "hold12618", "hold12619", "hold12620", "hold12621", "hold12622", "hold12623", "hold12624", "hold12625", "hold12626", "hold12628", "hold12629", "hold12630", "hold12631", "hold12632", "hold12633", "hold12634", "hold12635", "hold12636", "hold12637", "hold12638", "hold12639", "hold12640", "hold12642", "hold12643", "hold12644", "hold12645", "hold12646", "hold12647", "hold12648", "hold12649", "hold12650", "hold12651", "hold12652", "hold12653", "hold12654", "hold12655", "hold12656", "hold12657", "hold12658", "hold12661", "hold12662", "hold12663", "hold12664", "hold12665", "hold12667", "hold12668", "hold12669", "hold12670", "hold12671", "hold12672", "hold12673", "hold12674", "hold12677", "hold12678", "hold12680", "hold12681", "hold12682", "hold12683", "hold12684", "hold12685", "hold12687", "hold12688", "hold12689", "hold12690", "hold12691", "hold12692", "hold12693", "hold12694", "hold12695", "hold12696", "hold12698", "hold12700", "hold12701", "hold12702", "hold12703", "hold12704", "hold12707", "hold12709", "hold12710", "hold12712", "hold12713", "hold12717", "hold12718", "hold12724", "hold12728", "hold12780", "hold13119", "hold13120", "hold13121", "hold13123", "hold13124", "hold13125", "hold13126", "hold13127", "hold13129", "hold13135", "hold13136", "hold13141", "hold13142", "hold13143", "hold13144", "hold13145", "hold13146", "hold13149", "hold13151", "hold13152", "hold13153", "hold13154", "hold13156", "hold13157", "hold13158", "hold13159", "hold13160", "hold13161", "hold13162", "hold13163", "hold13165", "hold13167", "hold13169", "hold13170", "hold13175", "hold13176", "hold13206", "hold13234", "hold13236", "hold13263", "hold13282", "hold31425", "hold31431", "hold32031", "hold32033", "hold32034", "hold32035", "hold32050", "hold32055", "hold32059", "hold32066", "hold32072", "hold32076", "hold32077", "hold32079", "hold32081", "hold32084", "hold32092", "hold32094", "hold32096", "hold32102", "hold32851", "hold32978", "hold33008", "hold33011", "hold33020", "hold33026", "hold33034", "hold33038", "hold33042", "hold33048", "hold33062", "hold33067", "hold33068", "hold33069", "hold33076", "hold33769", "input388", "input453", "input454", "input457", "input458", "input526", "input527", "input528", "input529", "input530", "input531", "input532", "input533", "input536", "input539", "input542", "input543", "input544", "input547", "input548", "input550", "input551", "input553", "input555", "input556", "input557", "input558", "input559", "input560", "input561", "input562", "input563", "input564", "input566", "input567", "input568", "input569", "input570", "input571", "input572", "input573", "input574", "input575", "input576", "input578", "input579", "input580", "input581", "input582", "input583", "input584", "input585", "input586", "input587", "input588", "input589", "input590", "input591", "input592", "input593", "input594", "input596", "input597", "input598", "input599", "input600", "input602", "input633", "input643", "input661", "input669", "input670", "input672", "input674", "input675", "input676", "load_slew13433", "load_slew13434", "load_slew13435", "load_slew13436", "load_slew13437", "load_slew13438", "load_slew13439", "load_slew13440", "load_slew13441", "load_slew13442", "load_slew13443", "load_slew13444", "load_slew13445", "load_slew13446", "load_slew13447", "load_slew13448", "load_slew13449", "load_slew13450", "load_slew13451", "load_slew13452", "load_slew13453", "load_slew13454", "load_slew13455", "load_slew13456", "load_slew13457", "load_slew13458", "load_slew13459", "load_slew13460", "load_slew13461", "load_slew13463", "load_slew13464", "load_slew13466", "load_slew13467", "load_slew13468", "load_slew13469", "load_slew13470", "load_slew13471", "load_slew13473", "load_slew13474", "load_slew13475", "load_slew13476", "load_slew13477", "load_slew13481", "load_slew13482", "load_slew13483", "load_slew13484", "load_slew13485", "load_slew13486", "load_slew13487", "load_slew13488", "load_slew13489", "load_slew13490", "load_slew13491", "load_slew13493", "load_slew13494", "load_slew13495", "load_slew13496", "load_slew13497", "load_slew13498", "load_slew13499", "load_slew13500", "load_slew13501", "load_slew13502", "load_slew13503", "load_slew13505", "load_slew13507", "load_slew13508", "load_slew13509", "load_slew13510", "load_slew13511", "load_slew13512", "load_slew13513", "load_slew13514", "load_slew13515", "load_slew13516", "load_slew13517", "load_slew13518", "load_slew13519", "load_slew13520", "load_slew13521", "load_slew13522", "load_slew13620", "load_slew13654", "load_slew13659", "load_slew13660", "load_slew13661", "load_slew13662", "load_slew13664", "load_slew13665", "load_slew13666", "load_slew13673", "load_slew13676", "load_slew13677", "load_slew13680", "load_slew13683", "load_slew13684", "load_slew13689", "load_slew13690", "load_slew13712", "load_slew13734", "load_slew13737", "load_slew13744", "load_slew13779", "load_slew13780", "load_slew13781", "load_slew13785", "load_slew13794", "load_slew13796", "load_slew13798", "load_slew13799", "load_slew13800", "load_slew13802", "load_slew13803", "load_slew13811", "load_slew13814", "load_slew13815", "load_slew13816", "load_slew13820", "load_slew13823", "load_slew13853", "load_slew13859", "load_slew13873", "load_slew13874", "load_slew13886", "load_slew13935", "load_slew13938", "load_slew13939", "load_slew13953", "load_slew14040", "load_slew14876", "load_slew15732", "load_slew16025", "load_slew16183", "load_slew16732", "load_slew16753", "load_slew20059", "load_slew20300", "load_slew20444", "load_slew20447", "load_slew20449", "load_slew20454", "load_slew20455", "load_slew20458", "load_slew20459", "load_slew20461", "load_slew20664", "load_slew21121", "load_slew21122", "load_slew21124", "load_slew21127", "load_slew21131", "load_slew21132", "load_slew21133", "load_slew21134", "load_slew21135", "load_slew21136", "load_slew21138", "load_slew21140", "load_slew21141", "load_slew21142", "load_slew21143", "load_slew21145", "load_slew21146", "load_slew21150", "load_slew21151", "load_slew21152", "load_slew21154", "load_slew21293", "load_slew21710", "load_slew21918", "load_slew22104", "load_slew22132", "load_slew22138", "load_slew22141", "load_slew22146", "load_slew22148", "load_slew22152", "load_slew22156", "load_slew22159", "load_slew22160", "load_slew22262", "load_slew22566", "load_slew22569", "load_slew22992", "load_slew22993", "load_slew22994", "load_slew23426", "load_slew24076", "load_slew24077", "load_slew24078", "load_slew24084", "load_slew24085", "load_slew24087", "load_slew24092", "load_slew24093", "load_slew24094", "load_slew24098", "load_slew24103", "load_slew24105", "load_slew24114", "load_slew24123", "load_slew24126", "load_slew24128", "load_slew24129", "load_slew24130", "load_slew24256", "load_slew24258", "load_slew24259", "load_slew24263", "load_slew24390", "load_slew24391", "load_slew24551", "load_slew24552", "load_slew24699", "load_slew25006", "load_slew25008", "load_slew25026", "load_slew25061", "load_slew25072", "load_slew25149", "load_slew25153", "load_slew25162", "load_slew25166", "load_slew25167", "load_slew25240", "load_slew25279", "load_slew26854", "load_slew28016", "load_slew28017", "load_slew28024", "load_slew28025", "load_slew28026", "load_slew28035", "load_slew28038", "load_slew28374", "load_slew28491", "load_slew28689", "load_slew28739", "load_slew28886", "load_slew29140", "load_slew29196", "load_slew29260", "load_slew29264", "load_slew29276", "load_slew29279", "load_slew29280", "load_slew29281", "load_slew29283", "load_slew29284", "load_slew29499", "load_slew29569", "load_slew33347", "load_slew33349", "load_slew33351", "load_slew33366", "max_length10062", "max_length10063", "max_length10068", "max_length10069", "max_length10070", "max_length10074", "max_length15465", "max_length33352", "max_length33353", "output1061", "output1064", "output1067", "output1071", "output1073", "output1075", "output1077", "output1081", "output1083", "output1084", "output1085", "output1087", "output1089", "output1090", "output1091", "output1092", "output1096", "output1098", "output1099", "output1100", "output1101", "output1102", "output1103", "output1104", "output1105", "output1106", "output1107", "output1108", "output1109", "output1110", "output1111", "output1112", "output1113", "output1114", "output1115", "output1189", "output1190", "output1261", "output1262", "output1263", "output1264", "output1265", "output1266", "output1267", "output1268", "output1269", "output1270", "output1271", "output1272", "output1273", "output1274", "output1275", "output1276", "output1277", "output1278", "output1279", "output1280", "output1281", "output1282", "output1283", "output1284", "output1285", "output1286", "output1287", "output1288", "output1289", "output1290", "output1291", "output1292", "output1293", "output1294", "output1295", "output1296", "output1297", "output1298", "output1299", "output1300", "output1301", "output1302", "output1303", "output1304", "output1305", "output1306", "output1307", "output1308", "output1309", "output1310", "output1311", "output1312", "output1313", "output1314", "output1315", "output1316", "output1317", "output1318", "output1319", "output1320", "output1321", "output1322", "output1323", "output1324", "output1325", "output1326", "output1327", "output1328", "output1329", "output1330", "output1331", "output1332", "output1333", "output1334", "output1335", "output1336", "output1337", "output1338", "output1349", "output1352", "output1354", "output1362", "output1365", "output1368", "output1369", "output1370", "output1371", "output1375", "output1376", "output1378", "output1380", "output1384", "output1386", "output1387", "output1396", "output1397", "output1400", "output1404", "output1407", "rebuffer10278", "rebuffer10859", "rebuffer1418", "rebuffer1529", "rebuffer1531", "rebuffer1532", "rebuffer1535", "rebuffer1536", "rebuffer1537", "rebuffer1538", "rebuffer1539", "rebuffer1540", "rebuffer1542", "rebuffer1543", "rebuffer1545", "rebuffer1547", "rebuffer1548", "rebuffer1549", "rebuffer1552", "rebuffer1554", "rebuffer1555", "rebuffer1557", "rebuffer1558", "rebuffer1559", "rebuffer1562", "rebuffer1567", "rebuffer1569", "rebuffer1579", "rebuffer1581", "rebuffer1582", "rebuffer1584", "rebuffer1689", "rebuffer1694", "rebuffer1696", "rebuffer2011", "rebuffer2013", "rebuffer2295", "rebuffer30316", "rebuffer30807", "rebuffer3344", "rebuffer3349", "rebuffer3362", "rebuffer3366", "rebuffer3367", "rebuffer4622", "rebuffer4793", "rebuffer4794", "rebuffer4912", "rebuffer4917", "rebuffer4919", "rebuffer4922", "rebuffer4923", "rebuffer4926", "rebuffer4930", "rebuffer6055", "rebuffer6145", "rebuffer6158", "rebuffer6161", "rebuffer6177", "rebuffer6188", "rebuffer6189", "rebuffer6191", "rebuffer6194", "rebuffer6201", "rebuffer6202", "rebuffer6232", "rebuffer6243", "rebuffer6273", "rebuffer6275", "rebuffer6279", "rebuffer6283", "rebuffer6285", "rebuffer6286", "rebuffer6288", "rebuffer6289", "rebuffer6292", "rebuffer6294", "rebuffer6295", "rebuffer6300", "rebuffer6302", "rebuffer6303", "rebuffer6304", "rebuffer6307", "rebuffer6318", "rebuffer6322", "rebuffer6324", "rebuffer6326", "rebuffer6327", "rebuffer6331", "rebuffer6334", "rebuffer6337", "rebuffer6339", "rebuffer6340", "rebuffer7916", "rebuffer8066", "rebuffer8173", "rebuffer8217", "rebuffer8228", "rebuffer8365", "rebuffer8694", "rebuffer8964", "rebuffer8965", "rebuffer8966", "rebuffer8967", "rebuffer8968", "rebuffer8969", "rebuffer8970", "rebuffer9115", "rebuffer9116", "rebuffer9117", "rebuffer9118", "rebuffer9119", "rebuffer9120", "rebuffer9121", "rebuffer9122", "rebuffer9123", "rebuffer9124", "rebuffer9125", "rebuffer9126", "rebuffer9127", "rebuffer9128", "rebuffer9129", "rebuffer9130", "rebuffer9131", "rebuffer9132", "rebuffer9133", "rebuffer9134", "rebuffer9135", "rebuffer9136", "rebuffer9137", "rebuffer9138", "rebuffer9139", "rebuffer9140", "rebuffer9141", "rebuffer9142", "rebuffer9143", "rebuffer9144", "rebuffer9145", "rebuffer9146", "rebuffer9147", "rebuffer9148", "rebuffer9149", "rebuffer9150", "rebuffer9151", "rebuffer9152", "rebuffer9153", "rebuffer9154", "rebuffer9155", "rebuffer9156", "rebuffer9157", "rebuffer9158", "rebuffer9159", "rebuffer9160", "rebuffer9161", "rebuffer9162", "rebuffer9307", "u_port_map.g_in_channel[0].u_channel.tp_data[43]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_data[57]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_data[61]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[13]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[17]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[1]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[21]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[25]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[27]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[2]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[30]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[31]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[39]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[40]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[41]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[8]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[32]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[3]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[45]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[57]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[62]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_eof$_SDFFE_PP0P_", "u_port_map.u_credit.tp_eg_credit[1]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[20]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[31]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[35]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[57]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[60]$_SDFF_PP0_", "wire29874", "wire33497", "wire33568", "_38192_", "_38193_", "_38195_", "_53585_", "_53596_", "_53607_", "_53618_", "_53629_", "_53651_", "_53662_", "_53673_", "_53695_", "_53706_", "_53717_", "_53728_", "_53739_", "_53818_", "_53840_", "_53862_", "_53884_", "_53917_", "_53952_", "_53963_", "_54040_", "_54051_", "_54062_", "_54084_", "_54095_", "_54108_", "_54119_", "_54229_", "_54262_", "_54273_", "_56556_", "_56557_", "_56558_", "_56559_", "_56560_", "_56561_", "_56562_", "_56563_", "_56564_", "_56565_", "_56566_", "_56567_", "_56568_", "_56569_", "_56570_", "_58812_", "_58813_", "_58814_", "_58815_", "_58816_", "_58817_", "_59419_", "_59421_", "_59422_", "_59423_", "_59424_", "_59425_", "_61067_", "_61068_", "_62859_", "_62889_", "_62890_", "_62974_", "_62975_", "_62976_", "_62983_", "_62984_", "_62985_", "_62995_", "_62996_", "_62997_", "_63004_", "_63005_", "_63006_", "hold12009", "hold12010", "hold12104", "hold12118", "hold12531", "hold12540", "hold12568", "hold12720", "hold12721", "hold12722", "hold12723", "hold12726", "hold12727", "hold12737", "hold13133", "hold13134", "hold13147", "hold13148", "hold13246", "hold31294", "hold31295", "hold31303", "hold31313", "hold31899", "hold32010", "hold32012", "hold32049", "hold32056", "hold32060", "hold32835", "hold32859", "hold33617", "hold33618", "hold33620", "hold33622", "hold33641", "hold33754", "hold33756", "hold33759", "hold33766", "hold33777", "hold33797", "hold33816", "hold33848", "hold33875", "input554", "input595", "input603", "input648", "load_slew13962", "load_slew21077", "load_slew22540", "load_slew23250", "load_slew23251", "load_slew26075", "load_slew26076", "load_slew26077", "load_slew26503", "load_slew26508", "load_slew26510", "load_slew26853", "rebuffer3342", "rebuffer3352", "rebuffer8180", "u_port_map.g_eg_channel[3].u_channel.data0[0]", "u_port_map.g_eg_channel[3].u_channel.data0[10]", "u_port_map.g_eg_channel[3].u_channel.data0[11]", "u_port_map.g_eg_channel[3].u_channel.data0[12]", "u_port_map.g_eg_channel[3].u_channel.data0[13]", "u_port_map.g_eg_channel[3].u_channel.data0[14]", "u_port_map.g_eg_channel[3].u_channel.data0[15]", "u_port_map.g_eg_channel[3].u_channel.data0[16]", "u_port_map.g_eg_channel[3].u_channel.data0[17]", "u_port_map.g_eg_channel[3].u_channel.data0[18]", "u_port_map.g_eg_channel[3].u_channel.data0[19]", "u_port_map.g_eg_channel[3].u_channel.data0[1]", "u_port_map.g_eg_channel[3].u_channel.data0[20]", "u_port_map.g_eg_channel[3].u_channel.data0[21]", "u_port_map.g_eg_channel[3].u_channel.data0[22]", "u_port_map.g_eg_channel[3].u_channel.data0[23]", "u_port_map.g_eg_channel[3].u_channel.data0[24]", "u_port_map.g_eg_channel[3].u_channel.data0[25]", "u_port_map.g_eg_channel[3].u_channel.data0[26]", "u_port_map.g_eg_channel[3].u_channel.data0[27]", "u_port_map.g_eg_channel[3].u_channel.data0[28]", "u_port_map.g_eg_channel[3].u_channel.data0[29]", "u_port_map.g_eg_channel[3].u_channel.data0[2]", "u_port_map.g_eg_channel[3].u_channel.data0[30]", "u_port_map.g_eg_channel[3].u_channel.data0[31]", "u_port_map.g_eg_channel[3].u_channel.data0[32]", "u_port_map.g_eg_channel[3].u_channel.data0[33]", "u_port_map.g_eg_channel[3].u_channel.data0[34]", "u_port_map.g_eg_channel[3].u_channel.data0[35]", "u_port_map.g_eg_channel[3].u_channel.data0[36]", "u_port_map.g_eg_channel[3].u_channel.data0[37]", "u_port_map.g_eg_channel[3].u_channel.data0[38]", "u_port_map.g_eg_channel[3].u_channel.data0[39]", "u_port_map.g_eg_channel[3].u_channel.data0[3]", "u_port_map.g_eg_channel[3].u_channel.data0[40]", "u_port_map.g_eg_channel[3].u_channel.data0[41]", "u_port_map.g_eg_channel[3].u_channel.data0[42]", "u_port_map.g_eg_channel[3].u_channel.data0[43]", "u_port_map.g_eg_channel[3].u_channel.data0[44]", "u_port_map.g_eg_channel[3].u_channel.data0[45]", "u_port_map.g_eg_channel[3].u_channel.data0[46]", "u_port_map.g_eg_channel[3].u_channel.data0[47]", "u_port_map.g_eg_channel[3].u_channel.data0[48]", "u_port_map.g_eg_channel[3].u_channel.data0[49]", "u_port_map.g_eg_channel[3].u_channel.data0[4]", "u_port_map.g_eg_channel[3].u_channel.data0[50]", "u_port_map.g_eg_channel[3].u_channel.data0[51]", "u_port_map.g_eg_channel[3].u_channel.data0[52]", "u_port_map.g_eg_channel[3].u_channel.data0[53]", "u_port_map.g_eg_channel[3].u_channel.data0[54]", "u_port_map.g_eg_channel[3].u_channel.data0[55]", "u_port_map.g_eg_channel[3].u_channel.data0[56]", "u_port_map.g_eg_channel[3].u_channel.data0[57]", "u_port_map.g_eg_channel[3].u_channel.data0[58]", "u_port_map.g_eg_channel[3].u_channel.data0[59]", "u_port_map.g_eg_channel[3].u_channel.data0[5]", "u_port_map.g_eg_channel[3].u_channel.data0[60]", "u_port_map.g_eg_channel[3].u_channel.data0[61]", "u_port_map.g_eg_channel[3].u_channel.data0[62]", "u_port_map.g_eg_channel[3].u_channel.data0[63]", "u_port_map.g_eg_channel[3].u_channel.data0[6]", "u_port_map.g_eg_channel[3].u_channel.data0[7]", "u_port_map.g_eg_channel[3].u_channel.data0[8]", "u_port_map.g_eg_channel[3].u_channel.data0[9]", "u_port_map.g_eg_channel[3].u_channel.data1[0]", "u_port_map.g_eg_channel[3].u_channel.data1[10]", "u_port_map.g_eg_channel[3].u_channel.data1[11]", "u_port_map.g_eg_channel[3].u_channel.data1[12]", "u_port_map.g_eg_channel[3].u_channel.data1[13]", "u_port_map.g_eg_channel[3].u_channel.data1[14]", "u_port_map.g_eg_channel[3].u_channel.data1[15]", "u_port_map.g_eg_channel[3].u_channel.data1[16]", "u_port_map.g_eg_channel[3].u_channel.data1[17]", "u_port_map.g_eg_channel[3].u_channel.data1[18]", "u_port_map.g_eg_channel[3].u_channel.data1[19]", "u_port_map.g_eg_channel[3].u_channel.data1[1]", "u_port_map.g_eg_channel[3].u_channel.data1[20]", "u_port_map.g_eg_channel[3].u_channel.data1[21]", "u_port_map.g_eg_channel[3].u_channel.data1[22]", "u_port_map.g_eg_channel[3].u_channel.data1[23]", "u_port_map.g_eg_channel[3].u_channel.data1[24]", "u_port_map.g_eg_channel[3].u_channel.data1[25]", "u_port_map.g_eg_channel[3].u_channel.data1[26]", "u_port_map.g_eg_channel[3].u_channel.data1[27]", "u_port_map.g_eg_channel[3].u_channel.data1[28]", "u_port_map.g_eg_channel[3].u_channel.data1[29]", "u_port_map.g_eg_channel[3].u_channel.data1[2]", "u_port_map.g_eg_channel[3].u_channel.data1[30]", "u_port_map.g_eg_channel[3].u_channel.data1[31]", "u_port_map.g_eg_channel[3].u_channel.data1[32]", "u_port_map.g_eg_channel[3].u_channel.data1[33]", "u_port_map.g_eg_channel[3].u_channel.data1[34]", "u_port_map.g_eg_channel[3].u_channel.data1[35]", "u_port_map.g_eg_channel[3].u_channel.data1[36]", "u_port_map.g_eg_channel[3].u_channel.data1[37]", "u_port_map.g_eg_channel[3].u_channel.data1[38]", "u_port_map.g_eg_channel[3].u_channel.data1[39]", "u_port_map.g_eg_channel[3].u_channel.data1[3]", "u_port_map.g_eg_channel[3].u_channel.data1[40]", "u_port_map.g_eg_channel[3].u_channel.data1[41]", "u_port_map.g_eg_channel[3].u_channel.data1[42]", "u_port_map.g_eg_channel[3].u_channel.data1[43]", "u_port_map.g_eg_channel[3].u_channel.data1[44]", "u_port_map.g_eg_channel[3].u_channel.data1[45]", "u_port_map.g_eg_channel[3].u_channel.data1[46]", "u_port_map.g_eg_channel[3].u_channel.data1[47]", "u_port_map.g_eg_channel[3].u_channel.data1[48]", "u_port_map.g_eg_channel[3].u_channel.data1[49]", "u_port_map.g_eg_channel[3].u_channel.data1[4]", "u_port_map.g_eg_channel[3].u_channel.data1[50]", "u_port_map.g_eg_channel[3].u_channel.data1[51]", "u_port_map.g_eg_channel[3].u_channel.data1[52]", "u_port_map.g_eg_channel[3].u_channel.data1[53]", "u_port_map.g_eg_channel[3].u_channel.data1[54]", "u_port_map.g_eg_channel[3].u_channel.data1[55]", "u_port_map.g_eg_channel[3].u_channel.data1[56]", "u_port_map.g_eg_channel[3].u_channel.data1[57]", "u_port_map.g_eg_channel[3].u_channel.data1[58]", "u_port_map.g_eg_channel[3].u_channel.data1[59]", "u_port_map.g_eg_channel[3].u_channel.data1[5]", "u_port_map.g_eg_channel[3].u_channel.data1[60]", "u_port_map.g_eg_channel[3].u_channel.data1[61]", "u_port_map.g_eg_channel[3].u_channel.data1[62]", "u_port_map.g_eg_channel[3].u_channel.data1[63]", "u_port_map.g_eg_channel[3].u_channel.data1[6]", "u_port_map.g_eg_channel[3].u_channel.data1[7]", "u_port_map.g_eg_channel[3].u_channel.data1[8]", "u_port_map.g_eg_channel[3].u_channel.data1[9]", "u_port_map.g_eg_channel[3].u_channel.data_write", "u_port_map.g_in_channel[2].u_channel.count[0]", "u_port_map.g_in_channel[2].u_channel.count[1]", "u_port_map.g_in_channel[2].u_channel.read_ptr", "u_port_map.g_in_channel[2].u_channel.tp_conn[0]", "u_port_map.g_in_channel[2].u_channel.tp_conn[1]", "u_port_map.g_in_channel[2].u_channel.tp_conn[2]", "u_port_map.g_in_channel[2].u_channel.tp_conn[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[11]", "u_port_map.g_in_channel[2].u_channel.tp_data[12]", "u_port_map.g_in_channel[2].u_channel.tp_data[13]", "u_port_map.g_in_channel[2].u_channel.tp_data[14]", "u_port_map.g_in_channel[2].u_channel.tp_data[15]", "u_port_map.g_in_channel[2].u_channel.tp_data[1]", "u_port_map.g_in_channel[2].u_channel.tp_data[22]", "u_port_map.g_in_channel[2].u_channel.tp_data[24]", "u_port_map.g_in_channel[2].u_channel.tp_data[26]", "u_port_map.g_in_channel[2].u_channel.tp_data[28]", "u_port_map.g_in_channel[2].u_channel.tp_data[2]", "u_port_map.g_in_channel[2].u_channel.tp_data[31]", "u_port_map.g_in_channel[2].u_channel.tp_data[34]", "u_port_map.g_in_channel[2].u_channel.tp_data[35]", "u_port_map.g_in_channel[2].u_channel.tp_data[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[42]", "u_port_map.g_in_channel[2].u_channel.tp_data[43]", "u_port_map.g_in_channel[2].u_channel.tp_data[44]", "u_port_map.g_in_channel[2].u_channel.tp_data[46]", "u_port_map.g_in_channel[2].u_channel.tp_data[47]", "u_port_map.g_in_channel[2].u_channel.tp_data[48]", "u_port_map.g_in_channel[2].u_channel.tp_data[49]", "u_port_map.g_in_channel[2].u_channel.tp_data[4]", "u_port_map.g_in_channel[2].u_channel.tp_data[59]", "u_port_map.g_in_channel[2].u_channel.tp_data[5]", "u_port_map.g_in_channel[2].u_channel.tp_data[62]", "u_port_map.g_in_channel[2].u_channel.tp_data[63]", "u_port_map.g_in_channel[2].u_channel.tp_data[7]", "u_port_map.g_in_channel[2].u_channel.tp_data[8]", "u_port_map.g_in_channel[2].u_channel.tp_data[9]", "u_port_map.g_in_channel[2].u_channel.tp_eof", "u_port_map.g_in_channel[2].u_channel.tp_err", "u_port_map.g_in_channel[2].u_channel.tp_half", "u_port_map.g_in_channel[2].u_channel.tp_sof", "u_port_map.g_in_channel[2].u_channel.tp_valid", "u_port_map.g_in_channel[2].u_channel.valid_copy[0]", "u_port_map.g_in_channel[2].u_channel.valid_copy[1]", "u_port_map.g_in_channel[2].u_channel.valid_copy[2]", "u_port_map.g_in_channel[2].u_channel.valid_copy[3]", "u_port_map.g_in_channel[2].u_channel.write_ptr"]
reason = "the late change moves the pins of transport channels 2 and 3 west, so their west neighbours along the edge change, and the ECO places the port buffers under the moved pins and legalizes the cells that it sizes; it rewrites the logic after the late transport inputs so that each input comes last, with the same next state of every register, which changes the logic before the registers listed and behind the clock gates whose enables it rewrites, and the equivalence proof of the ECO netlist against the RTL checks those functions"
