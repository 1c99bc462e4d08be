# Written by eco/write_frozen.py from the base's and the ECO revision's routed DEFs; edit the script, not this file.
# 326 moved pins, 4 pins with a new west neighbour, 1125 moved cells, 135 removed cells, 174 registers with rewritten logic.

[frozen]
start = "build/sas_link/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["tp_eg2_conn[0]", "tp_eg2_conn[1]", "tp_eg2_conn[2]", "tp_eg2_conn[3]", "tp_eg2_credit[0]", "tp_eg2_credit[10]", "tp_eg2_credit[11]", "tp_eg2_credit[12]", "tp_eg2_credit[13]", "tp_eg2_credit[14]", "tp_eg2_credit[15]", "tp_eg2_credit[1]", "tp_eg2_credit[2]", "tp_eg2_credit[3]", "tp_eg2_credit[4]", "tp_eg2_credit[5]", "tp_eg2_credit[6]", "tp_eg2_credit[7]", "tp_eg2_credit[8]", "tp_eg2_credit[9]", "tp_eg2_data[0]", "tp_eg2_data[10]", "tp_eg2_data[11]", "tp_eg2_data[12]", "tp_eg2_data[13]", "tp_eg2_data[14]", "tp_eg2_data[15]", "tp_eg2_data[16]", "tp_eg2_data[17]", "tp_eg2_data[18]", "tp_eg2_data[19]", "tp_eg2_data[1]", "tp_eg2_data[20]", "tp_eg2_data[21]", "tp_eg2_data[22]", "tp_eg2_data[23]", "tp_eg2_data[24]", "tp_eg2_data[25]", "tp_eg2_data[26]", "tp_eg2_data[27]", "tp_eg2_data[28]", "tp_eg2_data[29]", "tp_eg2_data[2]", "tp_eg2_data[30]", "tp_eg2_data[31]", "tp_eg2_data[32]", "tp_eg2_data[33]", "tp_eg2_data[34]", "tp_eg2_data[35]", "tp_eg2_data[36]", "tp_eg2_data[37]", "tp_eg2_data[38]", "tp_eg2_data[39]", "tp_eg2_data[3]", "tp_eg2_data[40]", "tp_eg2_data[41]", "tp_eg2_data[42]", "tp_eg2_data[43]", "tp_eg2_data[44]", "tp_eg2_data[45]", "tp_eg2_data[46]", "tp_eg2_data[47]", "tp_eg2_data[48]", "tp_eg2_data[49]", "tp_eg2_data[4]", "tp_eg2_data[50]", "tp_eg2_data[51]", "tp_eg2_data[52]", "tp_eg2_data[53]", "tp_eg2_data[54]", "tp_eg2_data[55]", "tp_eg2_data[56]", "tp_eg2_data[57]", "tp_eg2_data[58]", "tp_eg2_data[59]", "tp_eg2_data[5]", "tp_eg2_data[60]", "tp_eg2_data[61]", "tp_eg2_data[62]", "tp_eg2_data[63]", "tp_eg2_data[6]", "tp_eg2_data[7]", "tp_eg2_data[8]", "tp_eg2_data[9]", "tp_eg2_eof", "tp_eg2_half", "tp_eg2_ready", "tp_eg2_sof", "tp_eg2_valid", "tp_eg3_conn[0]", "tp_eg3_conn[1]", "tp_eg3_conn[2]", "tp_eg3_conn[3]", "tp_eg3_credit[0]", "tp_eg3_credit[10]", "tp_eg3_credit[11]", "tp_eg3_credit[12]", "tp_eg3_credit[13]", "tp_eg3_credit[14]", "tp_eg3_credit[15]", "tp_eg3_credit[1]", "tp_eg3_credit[2]", "tp_eg3_credit[3]", "tp_eg3_credit[4]", "tp_eg3_credit[5]", "tp_eg3_credit[6]", "tp_eg3_credit[7]", "tp_eg3_credit[8]", "tp_eg3_credit[9]", "tp_eg3_data[0]", "tp_eg3_data[10]", "tp_eg3_data[11]", "tp_eg3_data[12]", "tp_eg3_data[13]", "tp_eg3_data[14]", "tp_eg3_data[15]", "tp_eg3_data[16]", "tp_eg3_data[17]", "tp_eg3_data[18]", "tp_eg3_data[19]", "tp_eg3_data[1]", "tp_eg3_data[20]", "tp_eg3_data[21]", "tp_eg3_data[22]", "tp_eg3_data[23]", "tp_eg3_data[24]", "tp_eg3_data[25]", "tp_eg3_data[26]", "tp_eg3_data[27]", "tp_eg3_data[28]", "tp_eg3_data[29]", "tp_eg3_data[2]", "tp_eg3_data[30]", "tp_eg3_data[31]", "tp_eg3_data[32]", "tp_eg3_data[33]", "tp_eg3_data[34]", "tp_eg3_data[35]", "tp_eg3_data[36]", "tp_eg3_data[37]", "tp_eg3_data[38]", "tp_eg3_data[39]", "tp_eg3_data[3]", "tp_eg3_data[40]", "tp_eg3_data[41]", "tp_eg3_data[42]", "tp_eg3_data[43]", "tp_eg3_data[44]", "tp_eg3_data[45]", "tp_eg3_data[46]", "tp_eg3_data[47]", "tp_eg3_data[48]", "tp_eg3_data[49]", "tp_eg3_data[4]", "tp_eg3_data[50]", "tp_eg3_data[51]", "tp_eg3_data[52]", "tp_eg3_data[53]", "tp_eg3_data[54]", "tp_eg3_data[55]", "tp_eg3_data[56]", "tp_eg3_data[57]", "tp_eg3_data[58]", "tp_eg3_data[59]", "tp_eg3_data[5]", "tp_eg3_data[60]", "tp_eg3_data[61]", "tp_eg3_data[62]", "tp_eg3_data[63]", "tp_eg3_data[6]", "tp_eg3_data[7]", "tp_eg3_data[8]", "tp_eg3_data[9]", "tp_eg3_eof", "tp_eg3_half", "tp_eg3_ready", "tp_eg3_sof", "tp_eg3_valid", "tp_in2_conn[0]", "tp_in2_conn[1]", "tp_in2_conn[2]", "tp_in2_conn[3]", "tp_in2_data[0]", "tp_in2_data[10]", "tp_in2_data[11]", "tp_in2_data[12]", "tp_in2_data[13]", "tp_in2_data[14]", "tp_in2_data[15]", "tp_in2_data[16]", "tp_in2_data[17]", "tp_in2_data[18]", "tp_in2_data[19]", "tp_in2_data[1]", "tp_in2_data[20]", "tp_in2_data[21]", "tp_in2_data[22]", "tp_in2_data[23]", "tp_in2_data[24]", "tp_in2_data[25]", "tp_in2_data[26]", "tp_in2_data[27]", "tp_in2_data[28]", "tp_in2_data[29]", "tp_in2_data[2]", "tp_in2_data[30]", "tp_in2_data[31]", "tp_in2_data[32]", "tp_in2_data[33]", "tp_in2_data[34]", "tp_in2_data[35]", "tp_in2_data[36]", "tp_in2_data[37]", "tp_in2_data[38]", "tp_in2_data[39]", "tp_in2_data[3]", "tp_in2_data[40]", "tp_in2_data[41]", "tp_in2_data[42]", "tp_in2_data[43]", "tp_in2_data[44]", "tp_in2_data[45]", "tp_in2_data[46]", "tp_in2_data[47]", "tp_in2_data[48]", "tp_in2_data[49]", "tp_in2_data[4]", "tp_in2_data[50]", "tp_in2_data[51]", "tp_in2_data[52]", "tp_in2_data[53]", "tp_in2_data[54]", "tp_in2_data[55]", "tp_in2_data[56]", "tp_in2_data[57]", "tp_in2_data[58]", "tp_in2_data[59]", "tp_in2_data[5]", "tp_in2_data[60]", "tp_in2_data[61]", "tp_in2_data[62]", "tp_in2_data[63]", "tp_in2_data[6]", "tp_in2_data[7]", "tp_in2_data[8]", "tp_in2_data[9]", "tp_in2_eof", "tp_in2_err", "tp_in2_half", "tp_in2_ready", "tp_in2_sof", "tp_in2_valid", "tp_in3_conn[0]", "tp_in3_conn[1]", "tp_in3_conn[2]", "tp_in3_conn[3]", "tp_in3_data[0]", "tp_in3_data[10]", "tp_in3_data[11]", "tp_in3_data[12]", "tp_in3_data[13]", "tp_in3_data[14]", "tp_in3_data[15]", "tp_in3_data[16]", "tp_in3_data[17]", "tp_in3_data[18]", "tp_in3_data[19]", "tp_in3_data[1]", "tp_in3_data[20]", "tp_in3_data[21]", "tp_in3_data[22]", "tp_in3_data[23]", "tp_in3_data[24]", "tp_in3_data[25]", "tp_in3_data[26]", "tp_in3_data[27]", "tp_in3_data[28]", "tp_in3_data[29]", "tp_in3_data[2]", "tp_in3_data[30]", "tp_in3_data[31]", "tp_in3_data[32]", "tp_in3_data[33]", "tp_in3_data[34]", "tp_in3_data[35]", "tp_in3_data[36]", "tp_in3_data[37]", "tp_in3_data[38]", "tp_in3_data[39]", "tp_in3_data[3]", "tp_in3_data[40]", "tp_in3_data[41]", "tp_in3_data[42]", "tp_in3_data[43]", "tp_in3_data[44]", "tp_in3_data[45]", "tp_in3_data[46]", "tp_in3_data[47]", "tp_in3_data[48]", "tp_in3_data[49]", "tp_in3_data[4]", "tp_in3_data[50]", "tp_in3_data[51]", "tp_in3_data[52]", "tp_in3_data[53]", "tp_in3_data[54]", "tp_in3_data[55]", "tp_in3_data[56]", "tp_in3_data[57]", "tp_in3_data[58]", "tp_in3_data[59]", "tp_in3_data[5]", "tp_in3_data[60]", "tp_in3_data[61]", "tp_in3_data[62]", "tp_in3_data[63]", "tp_in3_data[6]", "tp_in3_data[7]", "tp_in3_data[8]", "tp_in3_data[9]", "tp_in3_eof", "tp_in3_err", "tp_in3_half", "tp_in3_ready", "tp_in3_sof", "tp_in3_valid", "ahb_haddr[0]", "core_clk", "sd_tx_data[120]", "sd_tx_data[40]", "_36955_", "_36957_", "_36958_", "_36962_", "_36963_", "_36967_", "_36969_", "_36970_", "_36974_", "_36976_", "_36982_", "_36991_", "_36993_", "_36994_", "_36995_", "_36996_", "_36999_", "_37001_", "_37007_", "_37009_", "_37018_", "_37022_", "_37023_", "_37024_", "_37025_", "_37026_", "_37030_", "_37031_", "_37033_", "_37039_", "_37042_", "_37049_", "_37052_", "_37056_", "_37057_", "_37058_", "_37060_", "_37062_", "_37063_", "_37064_", "_37065_", "_37068_", "_37069_", "_37070_", "_37071_", "_37072_", "_37076_", "_37080_", "_37090_", "_37113_", "_37116_", "_37117_", "_37121_", "_37144_", "_37149_", "_37151_", "_37153_", "_37155_", "_37156_", "_37158_", "_37159_", "_37161_", "_37166_", "_37172_", "_37173_", "_37175_", "_37182_", "_37186_", "_37188_", "_37193_", "_37201_", "_37202_", "_37203_", "_37209_", "_37211_", "_37212_", "_37213_", "_37216_", "_37224_", "_37226_", "_37227_", "_37228_", "_37229_", "_37230_", "_37231_", "_37234_", "_37236_", "_37240_", "_37248_", "_37249_", "_37256_", "_37258_", "_37262_", "_37265_", "_37268_", "_37270_", "_37271_", "_37282_", "_37285_", "_37288_", "_37329_", "_37330_", "_37333_", "_37336_", "_37339_", "_37340_", "_37343_", "_37344_", "_37348_", "_37352_", "_38194_", "_38197_", "_38200_", "_38202_", "_38204_", "_38206_", "_38762_", "_38764_", "_40736_", "_49177_", "_49288_", "_49354_", "_49531_", "_49532_", "_49566_", "_49649_", "_49702_", "_49704_", "_49789_", "_53572_", "_53573_", "_53574_", "_53618_", "_53662_", "_53750_", "_53774_", "_53807_", "_53929_", "_53930_", "_53985_", "_54029_", "_54107_", "_54152_", "_54163_", "_54174_", "_54240_", "_54251_", "_54508_", "_54510_", "_54677_", "_54734_", "_54767_", "_54800_", "_54866_", "_54911_", "_54977_", "_55041_", "_55711_", "_55712_", "_56067_", "_56512_", "_56527_", "_56530_", "_56532_", "_56541_", "_56547_", "_56714_", "_56853_", "_56854_", "_56902_", "_58819_", "_58821_", "_59412_", "_59428_", "_59429_", "_59430_", "_61066_", "_61100_", "_62972_", "_62973_", "_62980_", "_62990_", "_62992_", "_62993_", "_62998_", "_63002_", "_63011_", "_63014_", "hold12303", "hold12304", "hold12305", "hold12306", "hold12307", "hold12308", "hold12309", "hold12310", "hold12311", "hold12312", "hold12313", "hold12314", "hold12319", "hold12321", "hold12322", "hold12323", "hold12324", "hold12325", "hold12327", "hold12328", "hold12329", "hold12330", "hold12331", "hold12332", "hold12333", "hold12334", "hold12335", "hold12337", "hold12338", "hold12339", "hold12340", "hold12341", "hold12343", "hold12347", "hold12348", "hold12349", "hold12350", "hold12351", "hold12352", "hold12354", "hold12355", "hold12356", "hold12358", "hold12361", "hold12362", "hold12364", "hold12367", "hold12368", "hold12370", "hold12373", "hold12375", "hold12376", "hold12377", "hold12379", "hold12382", "hold12383", "hold12385", "hold12386", "hold12387", "hold12388", "hold12390", "hold12391", "hold12392", "hold12393", "hold12394", "hold12396", "hold12397", "hold12398", "hold12399", "hold12400", "hold12403", "hold12408", "hold12409", "hold12410", "hold12411", "hold12412", "hold12413", "hold12414", "hold12415", "hold12417", "hold12419", "hold12421", "hold12425", "hold12427", "hold12432", "hold12434", "hold12438", "hold12444", "hold12445", "hold12497", "hold12498", "hold12499", "hold12501", "hold12502", "hold12504", "hold12509", "hold12510", "hold12513", "hold12516", "hold12517", "hold12520", "hold12521", "hold12522", "hold12524", "hold12537", "hold12566", "hold12669", "hold12671", "hold12672", "hold12673", "hold12674", "hold12675", "hold12676", "hold12677", "hold12678", "hold12679", "hold12680", "hold12681", "hold12682", "hold12683", "hold12684", "hold12687", "hold12688", "hold12689", "hold12690", "hold12692", "hold12693", "hold12695", "hold12697", "hold12698", "hold12699", "hold12700", "hold12701", "hold12702", "hold12704", "hold12705", "hold12707", "hold12708", "hold12709", "hold12710", "hold12711", "hold12712", "hold12713", "hold12715", "hold12719", "hold12721", "hold12727", "hold12728", "hold12729", "hold12735", "hold12743", "hold12747", "hold12755", "hold12756", "hold12757", "hold12758", "hold12763", "hold12776", "hold12777", "hold12778", "hold30630", "hold30675", "hold30700", "hold30702", "hold30708", "hold30720", "hold30721", "hold30722", "hold30725", "hold30727", "hold30728", "hold30729", "hold30731", "hold30732", "hold30733", "hold30734", "hold30735", "hold30737", "hold30740", "hold30742", "hold30746", "hold30747", "hold30749", "hold30750", "hold30753", "hold30754", "hold30755", "hold30756", "hold30760", "hold30761", "hold31266", "hold31317", "hold31344", "hold31360", "hold31369", "hold31416", "hold31433", "hold31446", "hold31454", "hold31503", "hold31559", "hold31563", "hold31610", "hold31746", "hold31768", "hold31791", "hold32114", "hold32126", "hold32241", "hold32259", "hold32290", "hold32307", "hold32339", "hold32356", "hold32409", "hold32415", "hold32438", "hold32445", "hold32489", "hold32497", "hold32536", "hold32537", "hold32540", "hold32544", "hold32545", "hold32554", "hold32556", "hold32560", "hold32561", "hold32562", "hold32571", "hold32572", "hold32577", "hold32582", "hold32584", "hold32585", "hold32586", "hold32588", "hold32590", "hold32594", "hold32596", "hold32598", "hold32602", "hold32603", "hold32605", "hold32606", "hold32608", "hold32687", "hold32734", "hold32768", "hold32777", "hold32820", "input385", "input387", "input453", "input454", "input459", "input460", "input525", "input526", "input527", "input529", "input530", "input531", "input532", "input533", "input534", "input537", "input539", "input540", "input541", "input542", "input543", "input544", "input545", "input546", "input547", "input548", "input549", "input550", "input551", "input552", "input555", "input556", "input557", "input559", "input561", "input562", "input563", "input564", "input565", "input566", "input567", "input568", "input570", "input571", "input572", "input573", "input576", "input577", "input578", "input580", "input581", "input582", "input583", "input584", "input585", "input586", "input587", "input588", "input589", "input591", "input593", "input595", "input597", "input598", "input599", "input600", "input602", "input603", "input604", "input637", "input671", "input672", "input673", "input674", "input675", "input676", "load_slew10131", "load_slew13023", "load_slew13110", "load_slew13111", "load_slew13112", "load_slew13113", "load_slew13114", "load_slew13115", "load_slew13116", "load_slew13117", "load_slew13118", "load_slew13119", "load_slew13120", "load_slew13121", "load_slew13122", "load_slew13123", "load_slew13124", "load_slew13125", "load_slew13126", "load_slew13127", "load_slew13128", "load_slew13129", "load_slew13130", "load_slew13131", "load_slew13132", "load_slew13134", "load_slew13135", "load_slew13139", "load_slew13140", "load_slew13141", "load_slew13142", "load_slew13143", "load_slew13144", "load_slew13145", "load_slew13146", "load_slew13147", "load_slew13148", "load_slew13150", "load_slew13151", "load_slew13152", "load_slew13154", "load_slew13155", "load_slew13156", "load_slew13157", "load_slew13158", "load_slew13159", "load_slew13160", "load_slew13161", "load_slew13162", "load_slew13163", "load_slew13164", "load_slew13165", "load_slew13166", "load_slew13167", "load_slew13168", "load_slew13169", "load_slew13170", "load_slew13171", "load_slew13173", "load_slew13174", "load_slew13175", "load_slew13176", "load_slew13177", "load_slew13178", "load_slew13179", "load_slew13180", "load_slew13181", "load_slew13182", "load_slew13183", "load_slew13184", "load_slew13185", "load_slew13186", "load_slew13187", "load_slew13188", "load_slew13189", "load_slew13190", "load_slew13191", "load_slew13192", "load_slew13193", "load_slew13194", "load_slew13196", "load_slew13197", "load_slew13199", "load_slew13200", "load_slew13262", "load_slew13317", "load_slew13319", "load_slew13322", "load_slew13323", "load_slew13325", "load_slew13328", "load_slew13329", "load_slew13330", "load_slew13332", "load_slew13333", "load_slew13334", "load_slew13335", "load_slew13338", "load_slew13341", "load_slew13342", "load_slew13343", "load_slew13344", "load_slew13347", "load_slew13348", "load_slew13350", "load_slew13351", "load_slew13352", "load_slew13353", "load_slew13354", "load_slew13355", "load_slew13357", "load_slew13400", "load_slew13449", "load_slew13461", "load_slew13464", "load_slew13466", "load_slew13469", "load_slew13473", "load_slew13478", "load_slew13479", "load_slew13482", "load_slew13483", "load_slew13486", "load_slew13490", "load_slew13520", "load_slew13530", "load_slew13531", "load_slew13556", "load_slew13557", "load_slew13560", "load_slew13566", "load_slew13567", "load_slew13571", "load_slew13577", "load_slew13578", "load_slew13587", "load_slew13589", "load_slew13654", "load_slew13661", "load_slew14340", "load_slew14596", "load_slew14676", "load_slew15096", "load_slew15772", "load_slew16936", "load_slew16947", "load_slew16950", "load_slew18035", "load_slew18037", "load_slew20520", "load_slew20541", "load_slew20554", "load_slew20559", "load_slew20560", "load_slew20563", "load_slew20567", "load_slew20574", "load_slew20579", "load_slew20583", "load_slew20586", "load_slew20588", "load_slew20590", "load_slew20591", "load_slew20593", "load_slew20594", "load_slew20599", "load_slew21063", "load_slew21399", "load_slew21511", "load_slew21513", "load_slew21514", "load_slew21517", "load_slew21523", "load_slew21525", "load_slew21529", "load_slew21530", "load_slew21535", "load_slew21538", "load_slew21539", "load_slew21543", "load_slew21544", "load_slew21872", "load_slew21898", "load_slew22392", "load_slew22405", "load_slew22406", "load_slew22409", "load_slew22415", "load_slew22584", "load_slew22586", "load_slew22587", "load_slew22588", "load_slew22714", "load_slew22732", "load_slew22839", "load_slew22862", "load_slew22952", "load_slew23172", "load_slew23175", "load_slew23176", "load_slew23723", "load_slew23730", "load_slew23731", "load_slew23740", "load_slew23767", "load_slew24175", "load_slew24183", "load_slew24254", "load_slew24645", "load_slew24647", "load_slew24651", "load_slew24725", "load_slew24775", "load_slew24862", "load_slew24989", "load_slew24995", "load_slew25107", "load_slew25110", "load_slew25116", "load_slew25117", "load_slew25120", "load_slew25140", "load_slew25163", "load_slew25167", "load_slew25283", "load_slew25284", "load_slew25673", "load_slew25674", "load_slew25676", "load_slew25769", "load_slew26624", "load_slew26975", "load_slew27555", "load_slew27881", "load_slew27984", "load_slew28030", "load_slew28136", "load_slew28315", "load_slew28413", "load_slew28414", "load_slew28776", "load_slew28777", "load_slew28780", "load_slew28786", "load_slew28794", "load_slew28828", "load_slew28871", "load_slew28978", "max_length10047", "max_length10048", "max_length10049", "max_length10050", "max_length10052", "max_length10053", "max_length10056", "max_length10058", "output1068", "output1075", "output1078", "output1083", "output1084", "output1085", "output1087", "output1089", "output1090", "output1091", "output1092", "output1096", "output1098", "output1099", "output1100", "output1101", "output1102", "output1103", "output1104", "output1105", "output1106", "output1107", "output1108", "output1109", "output1110", "output1111", "output1112", "output1113", "output1114", "output1115", "output1121", "output1138", "output1141", "output1152", "output1166", "output1169", "output1186", "output1189", "output1190", "output1192", "output1216", "output1217", "output1220", "output1221", "output1225", "output1234", "output1251", "output1254", "output1255", "output1261", "output1262", "output1263", "output1264", "output1265", "output1266", "output1267", "output1268", "output1269", "output1270", "output1271", "output1272", "output1273", "output1274", "output1275", "output1276", "output1277", "output1278", "output1279", "output1280", "output1281", "output1282", "output1283", "output1284", "output1285", "output1286", "output1287", "output1288", "output1289", "output1290", "output1291", "output1292", "output1293", "output1294", "output1295", "output1296", "output1297", "output1298", "output1299", "output1300", "output1301", "output1302", "output1303", "output1304", "output1305", "output1306", "output1307", "output1308", "output1309", "output1310", "output1311", "output1312", "output1313", "output1314", "output1315", "output1316", "output1317", "output1318", "output1319", "output1320", "output1321", "output1322", "output1323", "output1324", "output1325", "output1326", "output1327", "output1328", "output1329", "output1330", "output1331", "output1332", "output1333", "output1334", "output1335", "output1336", "output1337", "output1338", "output1365", "output1368", "output1369", "output1370", "output1371", "output1375", "output1376", "output1378", "output1380", "output1384", "output1387", "output1389", "output1391", "output1396", "output1403", "output1407", "rebuffer10316", "rebuffer10407", "rebuffer10413", "rebuffer10475", "rebuffer10964", "rebuffer10971", "rebuffer10973", "rebuffer11110", "rebuffer1416", "rebuffer1418", "rebuffer1529", "rebuffer1531", "rebuffer1532", "rebuffer1533", "rebuffer1535", "rebuffer1538", "rebuffer1541", "rebuffer1543", "rebuffer1552", "rebuffer1553", "rebuffer1557", "rebuffer1558", "rebuffer1560", "rebuffer1563", "rebuffer1571", "rebuffer1573", "rebuffer1577", "rebuffer1579", "rebuffer1580", "rebuffer1585", "rebuffer1587", "rebuffer1689", "rebuffer1693", "rebuffer1694", "rebuffer1696", "rebuffer1699", "rebuffer1700", "rebuffer1701", "rebuffer2013", "rebuffer2014", "rebuffer29843", "rebuffer3345", "rebuffer3349", "rebuffer3352", "rebuffer3365", "rebuffer3369", "rebuffer4336", "rebuffer4624", "rebuffer4625", "rebuffer4674", "rebuffer4676", "rebuffer4909", "rebuffer4917", "rebuffer4922", "rebuffer4923", "rebuffer4926", "rebuffer5258", "rebuffer5828", "rebuffer6142", "rebuffer6153", "rebuffer6154", "rebuffer6157", "rebuffer6164", "rebuffer6169", "rebuffer6172", "rebuffer6176", "rebuffer6177", "rebuffer6178", "rebuffer6183", "rebuffer6188", "rebuffer6189", "rebuffer6190", "rebuffer6191", "rebuffer6193", "rebuffer6194", "rebuffer6196", "rebuffer6198", "rebuffer6199", "rebuffer6200", "rebuffer6203", "rebuffer6204", "rebuffer6207", "rebuffer6211", "rebuffer6212", "rebuffer6225", "rebuffer6243", "rebuffer6245", "rebuffer6247", "rebuffer6256", "rebuffer6257", "rebuffer6266", "rebuffer6267", "rebuffer6269", "rebuffer6271", "rebuffer6272", "rebuffer6273", "rebuffer6274", "rebuffer6275", "rebuffer6276", "rebuffer6277", "rebuffer6279", "rebuffer6283", "rebuffer6285", "rebuffer6287", "rebuffer6289", "rebuffer6292", "rebuffer6295", "rebuffer6298", "rebuffer6308", "rebuffer6311", "rebuffer6319", "rebuffer6320", "rebuffer6321", "rebuffer6322", "rebuffer6323", "rebuffer6325", "rebuffer6326", "rebuffer6328", "rebuffer6329", "rebuffer6330", "rebuffer6331", "rebuffer6333", "rebuffer6336", "rebuffer6338", "rebuffer6339", "rebuffer8059", "rebuffer8171", "rebuffer8376", "rebuffer8657", "rebuffer8682", "rebuffer8685", "rebuffer8966", "rebuffer8967", "rebuffer8968", "rebuffer8969", "rebuffer8970", "rebuffer8971", "rebuffer8972", "rebuffer9118", "rebuffer9119", "rebuffer9120", "rebuffer9121", "rebuffer9122", "rebuffer9123", "rebuffer9124", "rebuffer9125", "rebuffer9126", "rebuffer9127", "rebuffer9128", "rebuffer9129", "rebuffer9130", "rebuffer9131", "rebuffer9132", "rebuffer9133", "rebuffer9134", "rebuffer9135", "rebuffer9136", "rebuffer9137", "rebuffer9138", "rebuffer9139", "rebuffer9140", "rebuffer9141", "rebuffer9142", "rebuffer9143", "rebuffer9144", "rebuffer9145", "rebuffer9146", "rebuffer9147", "rebuffer9148", "rebuffer9149", "rebuffer9150", "rebuffer9151", "rebuffer9152", "rebuffer9153", "rebuffer9154", "rebuffer9155", "rebuffer9156", "rebuffer9157", "rebuffer9158", "rebuffer9159", "rebuffer9160", "rebuffer9161", "rebuffer9162", "rebuffer9163", "rebuffer9164", "rebuffer9165", "rebuffer9402", "u_port_map.g_in_channel[0].u_channel.tp_data[11]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_data[13]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_data[44]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_data[45]$_DFFE_PP_", "u_port_map.g_in_channel[0].u_channel.tp_half$_SDFFE_PP0P_", "u_port_map.g_in_channel[1].u_channel.tp_data[47]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[1]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[2]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_data[42]$_DFFE_PP_", "u_port_map.g_in_channel[2].u_channel.tp_half$_SDFFE_PP0P_", "u_port_map.g_in_channel[2].u_channel.tp_sof$_SDFFE_PP0P_", "u_port_map.g_in_channel[3].u_channel.tp_data[1]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[21]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[24]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[37]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[40]$_DFFE_PP_", "u_port_map.g_in_channel[3].u_channel.tp_data[41]$_DFFE_PP_", "u_port_map.u_credit.tp_eg_credit[18]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[42]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[45]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[61]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[7]$_SDFF_PP0_", "u_port_map.u_credit.tp_eg_credit[9]$_SDFF_PP0_", "_38192_", "_38193_", "_38195_", "_53585_", "_53596_", "_53607_", "_53629_", "_53673_", "_53728_", "_53739_", "_53818_", "_53829_", "_53840_", "_53862_", "_53884_", "_53917_", "_53952_", "_53963_", "_54040_", "_54051_", "_54062_", "_54084_", "_54095_", "_54108_", "_54119_", "_54196_", "_54218_", "_54229_", "_54262_", "_54273_", "_56556_", "_56557_", "_56558_", "_56559_", "_56560_", "_56561_", "_56562_", "_56563_", "_56564_", "_56565_", "_56566_", "_56567_", "_56568_", "_56569_", "_56570_", "_58812_", "_58813_", "_58814_", "_58815_", "_58816_", "_58817_", "_59419_", "_59421_", "_59422_", "_59423_", "_59424_", "_59425_", "_61067_", "_61068_", "_62835_", "_62859_", "_62889_", "_62890_", "_62974_", "_62975_", "_62976_", "_62983_", "_62984_", "_62985_", "_62995_", "_62996_", "_62997_", "_63004_", "_63005_", "_63006_", "hold12139", "hold12140", "hold12260", "hold12265", "hold12284", "hold12286", "hold12287", "hold12290", "hold12315", "hold12316", "hold12317", "hold12318", "hold12436", "hold12437", "hold12440", "hold12441", "hold12473", "hold12476", "hold12725", "hold12742", "hold12782", "hold30690", "hold30694", "hold30697", "hold30743", "hold30839", "hold30889", "hold30920", "hold30922", "hold31596", "hold31612", "hold31637", "hold31654", "hold32487", "hold32543", "hold32551", "hold32574", "hold32581", "hold32595", "hold32837", "input590", "input655", "input658", "load_slew13263", "load_slew13345", "load_slew13559", "load_slew21897", "load_slew21899", "load_slew23682", "load_slew23683", "load_slew25457", "load_slew25458", "load_slew25476", "load_slew25900", "load_slew25901", "load_slew26700", "load_slew27539", "rebuffer11272", "rebuffer11273", "rebuffer1524", "u_port_map.g_eg_channel[3].u_channel.data0[0]", "u_port_map.g_eg_channel[3].u_channel.data0[10]", "u_port_map.g_eg_channel[3].u_channel.data0[11]", "u_port_map.g_eg_channel[3].u_channel.data0[12]", "u_port_map.g_eg_channel[3].u_channel.data0[13]", "u_port_map.g_eg_channel[3].u_channel.data0[14]", "u_port_map.g_eg_channel[3].u_channel.data0[15]", "u_port_map.g_eg_channel[3].u_channel.data0[16]", "u_port_map.g_eg_channel[3].u_channel.data0[17]", "u_port_map.g_eg_channel[3].u_channel.data0[18]", "u_port_map.g_eg_channel[3].u_channel.data0[19]", "u_port_map.g_eg_channel[3].u_channel.data0[1]", "u_port_map.g_eg_channel[3].u_channel.data0[20]", "u_port_map.g_eg_channel[3].u_channel.data0[21]", "u_port_map.g_eg_channel[3].u_channel.data0[22]", "u_port_map.g_eg_channel[3].u_channel.data0[23]", "u_port_map.g_eg_channel[3].u_channel.data0[24]", "u_port_map.g_eg_channel[3].u_channel.data0[25]", "u_port_map.g_eg_channel[3].u_channel.data0[26]", "u_port_map.g_eg_channel[3].u_channel.data0[27]", "u_port_map.g_eg_channel[3].u_channel.data0[28]", "u_port_map.g_eg_channel[3].u_channel.data0[29]", "u_port_map.g_eg_channel[3].u_channel.data0[2]", "u_port_map.g_eg_channel[3].u_channel.data0[30]", "u_port_map.g_eg_channel[3].u_channel.data0[31]", "u_port_map.g_eg_channel[3].u_channel.data0[32]", "u_port_map.g_eg_channel[3].u_channel.data0[33]", "u_port_map.g_eg_channel[3].u_channel.data0[34]", "u_port_map.g_eg_channel[3].u_channel.data0[35]", "u_port_map.g_eg_channel[3].u_channel.data0[36]", "u_port_map.g_eg_channel[3].u_channel.data0[37]", "u_port_map.g_eg_channel[3].u_channel.data0[38]", "u_port_map.g_eg_channel[3].u_channel.data0[39]", "u_port_map.g_eg_channel[3].u_channel.data0[3]", "u_port_map.g_eg_channel[3].u_channel.data0[40]", "u_port_map.g_eg_channel[3].u_channel.data0[41]", "u_port_map.g_eg_channel[3].u_channel.data0[42]", "u_port_map.g_eg_channel[3].u_channel.data0[43]", "u_port_map.g_eg_channel[3].u_channel.data0[44]", "u_port_map.g_eg_channel[3].u_channel.data0[45]", "u_port_map.g_eg_channel[3].u_channel.data0[46]", "u_port_map.g_eg_channel[3].u_channel.data0[47]", "u_port_map.g_eg_channel[3].u_channel.data0[48]", "u_port_map.g_eg_channel[3].u_channel.data0[49]", "u_port_map.g_eg_channel[3].u_channel.data0[4]", "u_port_map.g_eg_channel[3].u_channel.data0[50]", "u_port_map.g_eg_channel[3].u_channel.data0[51]", "u_port_map.g_eg_channel[3].u_channel.data0[52]", "u_port_map.g_eg_channel[3].u_channel.data0[53]", "u_port_map.g_eg_channel[3].u_channel.data0[54]", "u_port_map.g_eg_channel[3].u_channel.data0[55]", "u_port_map.g_eg_channel[3].u_channel.data0[56]", "u_port_map.g_eg_channel[3].u_channel.data0[57]", "u_port_map.g_eg_channel[3].u_channel.data0[58]", "u_port_map.g_eg_channel[3].u_channel.data0[59]", "u_port_map.g_eg_channel[3].u_channel.data0[5]", "u_port_map.g_eg_channel[3].u_channel.data0[60]", "u_port_map.g_eg_channel[3].u_channel.data0[61]", "u_port_map.g_eg_channel[3].u_channel.data0[62]", "u_port_map.g_eg_channel[3].u_channel.data0[63]", "u_port_map.g_eg_channel[3].u_channel.data0[6]", "u_port_map.g_eg_channel[3].u_channel.data0[7]", "u_port_map.g_eg_channel[3].u_channel.data0[8]", "u_port_map.g_eg_channel[3].u_channel.data0[9]", "u_port_map.g_eg_channel[3].u_channel.data1[0]", "u_port_map.g_eg_channel[3].u_channel.data1[10]", "u_port_map.g_eg_channel[3].u_channel.data1[11]", "u_port_map.g_eg_channel[3].u_channel.data1[12]", "u_port_map.g_eg_channel[3].u_channel.data1[13]", "u_port_map.g_eg_channel[3].u_channel.data1[14]", "u_port_map.g_eg_channel[3].u_channel.data1[15]", "u_port_map.g_eg_channel[3].u_channel.data1[16]", "u_port_map.g_eg_channel[3].u_channel.data1[17]", "u_port_map.g_eg_channel[3].u_channel.data1[18]", "u_port_map.g_eg_channel[3].u_channel.data1[19]", "u_port_map.g_eg_channel[3].u_channel.data1[1]", "u_port_map.g_eg_channel[3].u_channel.data1[20]", "u_port_map.g_eg_channel[3].u_channel.data1[21]", "u_port_map.g_eg_channel[3].u_channel.data1[22]", "u_port_map.g_eg_channel[3].u_channel.data1[23]", "u_port_map.g_eg_channel[3].u_channel.data1[24]", "u_port_map.g_eg_channel[3].u_channel.data1[25]", "u_port_map.g_eg_channel[3].u_channel.data1[26]", "u_port_map.g_eg_channel[3].u_channel.data1[27]", "u_port_map.g_eg_channel[3].u_channel.data1[28]", "u_port_map.g_eg_channel[3].u_channel.data1[29]", "u_port_map.g_eg_channel[3].u_channel.data1[2]", "u_port_map.g_eg_channel[3].u_channel.data1[30]", "u_port_map.g_eg_channel[3].u_channel.data1[31]", "u_port_map.g_eg_channel[3].u_channel.data1[32]", "u_port_map.g_eg_channel[3].u_channel.data1[33]", "u_port_map.g_eg_channel[3].u_channel.data1[34]", "u_port_map.g_eg_channel[3].u_channel.data1[35]", "u_port_map.g_eg_channel[3].u_channel.data1[36]", "u_port_map.g_eg_channel[3].u_channel.data1[37]", "u_port_map.g_eg_channel[3].u_channel.data1[38]", "u_port_map.g_eg_channel[3].u_channel.data1[39]", "u_port_map.g_eg_channel[3].u_channel.data1[3]", "u_port_map.g_eg_channel[3].u_channel.data1[40]", "u_port_map.g_eg_channel[3].u_channel.data1[41]", "u_port_map.g_eg_channel[3].u_channel.data1[42]", "u_port_map.g_eg_channel[3].u_channel.data1[43]", "u_port_map.g_eg_channel[3].u_channel.data1[44]", "u_port_map.g_eg_channel[3].u_channel.data1[45]", "u_port_map.g_eg_channel[3].u_channel.data1[46]", "u_port_map.g_eg_channel[3].u_channel.data1[47]", "u_port_map.g_eg_channel[3].u_channel.data1[48]", "u_port_map.g_eg_channel[3].u_channel.data1[49]", "u_port_map.g_eg_channel[3].u_channel.data1[4]", "u_port_map.g_eg_channel[3].u_channel.data1[50]", "u_port_map.g_eg_channel[3].u_channel.data1[51]", "u_port_map.g_eg_channel[3].u_channel.data1[52]", "u_port_map.g_eg_channel[3].u_channel.data1[53]", "u_port_map.g_eg_channel[3].u_channel.data1[54]", "u_port_map.g_eg_channel[3].u_channel.data1[55]", "u_port_map.g_eg_channel[3].u_channel.data1[56]", "u_port_map.g_eg_channel[3].u_channel.data1[57]", "u_port_map.g_eg_channel[3].u_channel.data1[58]", "u_port_map.g_eg_channel[3].u_channel.data1[59]", "u_port_map.g_eg_channel[3].u_channel.data1[5]", "u_port_map.g_eg_channel[3].u_channel.data1[60]", "u_port_map.g_eg_channel[3].u_channel.data1[61]", "u_port_map.g_eg_channel[3].u_channel.data1[62]", "u_port_map.g_eg_channel[3].u_channel.data1[63]", "u_port_map.g_eg_channel[3].u_channel.data1[6]", "u_port_map.g_eg_channel[3].u_channel.data1[7]", "u_port_map.g_eg_channel[3].u_channel.data1[8]", "u_port_map.g_eg_channel[3].u_channel.data1[9]", "u_port_map.g_eg_channel[3].u_channel.data_write", "u_port_map.g_eg_channel[3].u_channel.tp_ready", "u_port_map.g_in_channel[2].u_channel.count[0]", "u_port_map.g_in_channel[2].u_channel.count[1]", "u_port_map.g_in_channel[2].u_channel.read_ptr", "u_port_map.g_in_channel[2].u_channel.tp_conn[0]", "u_port_map.g_in_channel[2].u_channel.tp_conn[1]", "u_port_map.g_in_channel[2].u_channel.tp_conn[2]", "u_port_map.g_in_channel[2].u_channel.tp_conn[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[14]", "u_port_map.g_in_channel[2].u_channel.tp_data[15]", "u_port_map.g_in_channel[2].u_channel.tp_data[1]", "u_port_map.g_in_channel[2].u_channel.tp_data[22]", "u_port_map.g_in_channel[2].u_channel.tp_data[23]", "u_port_map.g_in_channel[2].u_channel.tp_data[24]", "u_port_map.g_in_channel[2].u_channel.tp_data[26]", "u_port_map.g_in_channel[2].u_channel.tp_data[28]", "u_port_map.g_in_channel[2].u_channel.tp_data[2]", "u_port_map.g_in_channel[2].u_channel.tp_data[31]", "u_port_map.g_in_channel[2].u_channel.tp_data[34]", "u_port_map.g_in_channel[2].u_channel.tp_data[35]", "u_port_map.g_in_channel[2].u_channel.tp_data[3]", "u_port_map.g_in_channel[2].u_channel.tp_data[42]", "u_port_map.g_in_channel[2].u_channel.tp_data[43]", "u_port_map.g_in_channel[2].u_channel.tp_data[44]", "u_port_map.g_in_channel[2].u_channel.tp_data[46]", "u_port_map.g_in_channel[2].u_channel.tp_data[47]", "u_port_map.g_in_channel[2].u_channel.tp_data[48]", "u_port_map.g_in_channel[2].u_channel.tp_data[49]", "u_port_map.g_in_channel[2].u_channel.tp_data[56]", "u_port_map.g_in_channel[2].u_channel.tp_data[58]", "u_port_map.g_in_channel[2].u_channel.tp_data[59]", "u_port_map.g_in_channel[2].u_channel.tp_data[5]", "u_port_map.g_in_channel[2].u_channel.tp_data[62]", "u_port_map.g_in_channel[2].u_channel.tp_data[63]", "u_port_map.g_in_channel[2].u_channel.tp_data[9]", "u_port_map.g_in_channel[2].u_channel.tp_eof", "u_port_map.g_in_channel[2].u_channel.tp_err", "u_port_map.g_in_channel[2].u_channel.tp_half", "u_port_map.g_in_channel[2].u_channel.tp_sof", "u_port_map.g_in_channel[2].u_channel.tp_valid", "u_port_map.g_in_channel[2].u_channel.valid_copy[0]", "u_port_map.g_in_channel[2].u_channel.valid_copy[1]", "u_port_map.g_in_channel[2].u_channel.valid_copy[2]", "u_port_map.g_in_channel[2].u_channel.valid_copy[3]", "u_port_map.g_in_channel[2].u_channel.write_ptr"]
reason = "the late change moves the pins of transport channels 2 and 3 west, so their west neighbours along the edge change, and the ECO places the port buffers under the moved pins and legalizes the cells that it sizes; it rewrites the logic after the late transport inputs so that each input comes last, with the same next state of every register, which changes the logic before the registers listed and behind the clock gates whose enables it rewrites, and the equivalence proof of the ECO netlist against the RTL checks those functions"
