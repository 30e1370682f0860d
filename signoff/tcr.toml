include = ["signoff/tcr.limits.toml", "signoff/tcr.sources.toml"]
design = "design.json"

# the flow's build folder, which a trial layout may name with -D flow=FOLDER
[vars]
flow = "flow"

[files]
synth = "build/$flow/synth/tcr.v"
def = "build/$flow/orfs/results/ihp-sg13g2/tcr/base/6_final.def"
gds = "build/$flow/orfs/results/ihp-sg13g2/tcr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tcr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcr_shift.sdc"]

# register port answers, half the cfg_clk period
[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 10.0]

# sram bist port, half the clk period
[[timing.port]]
name = ["bist_en", "bist_bank", "bist_addr", "bist_wen", "bist_ren", "bist_wdata"]
modes = ["func"]
input_ns = [0.0, 3.9]

[[timing.port]]
name = "bist_rdata"
modes = ["func"]
output_ns = [0.0, 3.9]

# scan, half the period of the chain's clock in functional mode
[[timing.port]]
name = "scan_in"
modes = ["func"]
input_ns = [0.0, 3.9]

# scan enable, whose tree to every flop takes most of the clk period
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 3.9]

# scan shift, half the shift period on every data port
[[timing.port]]
name = ["scan_in", "smp_*", "frm_strobe", "bist_en", "bist_bank", "bist_addr", "bist_wen", "bist_ren", "bist_wdata",
  "cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out", "chp_*", "bist_rdata", "cfg_ack", "cfg_rdata"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.commit_req", "u_regs.commit_ack", "u_regs.snapshot_req", "u_regs.snapshot_ack", "u_regs.apply_waiting",
  "u_regs.need_load", "u_regs.cfg_reset_seen"]
reason = "four-phase handshake and status flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_*"]
reason = "the committed set holds still from the commit request until its acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snapshot_*"]
reason = "the status snapshot holds still once its acknowledge has been synchronized"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n", "u_regs.u_cfg_reset_sync.release_out"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into chains after placement"

[[allow]]
what = "latch"
names = ["u_buffer.u_segments.g_bank*"]
reason = "released segment descriptors are a latch array: each entry is opened by its own clock gate in the cycle after the release, on a register that holds the descriptor, and is read through from that cycle on, a path that the timer checks with borrowing; at the edge at which an entry opens no view selects it"

# code that no input reaches, each with its argument
[[coverage.exclude]]
module = "tcr_atan_rom"
text = ["11'd33: ", "11'd34: ", "11'd35: ", "11'd36: ", "11'd37: ", "11'd38: ", "11'd39: ", "11'd40: ", "11'd41: ", 
  "11'd42: ", "11'd43: ", "11'd44: ", "11'd45: ", "11'd46: ", "11'd47: ", "11'd48: ", "11'd49: ", "11'd50: ", 
  "11'd51: ", "11'd52: ", "11'd53: ", "11'd54: ", "11'd55: ", "11'd56: ", "11'd57: ", "11'd58: ", "11'd59: ", 
  "11'd60: ", "11'd61: ", "11'd62: ", "11'd63: ", "11'd98: ", "11'd99: ", "11'd100: ", "11'd101: ", "11'd102: ", 
  "11'd103: ", "11'd104: ", "11'd105: ", "11'd106: ", "11'd107: ", "11'd108: ", "11'd109: ", "11'd110: ", 
  "11'd111: ", "11'd112: ", "11'd113: ", "11'd114: ", "11'd115: ", "11'd116: ", "11'd117: ", "11'd118: ", 
  "11'd119: ", "11'd120: ", "11'd121: ", "11'd122: ", "11'd123: ", "11'd124: ", "11'd125: ", "11'd126: ", 
  "11'd127: ", "11'd163: ", "11'd164: ", "11'd165: ", "11'd166: ", "11'd167: ", "11'd168: ", "11'd169: ", 
  "11'd170: ", "11'd171: ", "11'd172: ", "11'd173: ", "11'd174: ", "11'd175: ", "11'd176: ", "11'd177: ", 
  "11'd178: ", "11'd179: ", "11'd180: ", "11'd181: ", "11'd182: ", "11'd183: ", "11'd184: ", "11'd185: ", 
  "11'd186: ", "11'd187: ", "11'd188: ", "11'd189: ", "11'd190: ", "11'd191: ", "11'd228: ", "11'd229: ", 
  "11'd230: ", "11'd231: ", "11'd232: ", "11'd233: ", "11'd234: ", "11'd235: ", "11'd236: ", "11'd237: ", 
  "11'd238: ", "11'd239: ", "11'd240: ", "11'd241: ", "11'd242: ", "11'd243: ", "11'd244: ", "11'd245: ", 
  "11'd246: ", "11'd247: ", "11'd248: ", "11'd249: ", "11'd250: ", "11'd251: ", "11'd252: ", "11'd253: ", 
  "11'd254: ", "11'd255: ", "11'd293: ", "11'd294: ", "11'd295: ", "11'd296: ", "11'd297: ", "11'd298: ", 
  "11'd299: ", "11'd300: ", "11'd301: ", "11'd302: ", "11'd303: ", "11'd304: ", "11'd305: ", "11'd306: ", 
  "11'd307: ", "11'd308: ", "11'd309: ", "11'd310: ", "11'd311: ", "11'd312: ", "11'd313: ", "11'd314: ", 
  "11'd315: ", "11'd316: ", "11'd317: ", "11'd318: ", "11'd319: ", "11'd358: ", "11'd359: ", "11'd360: ", 
  "11'd361: ", "11'd362: ", "11'd363: ", "11'd364: ", "11'd365: ", "11'd366: ", "11'd367: ", "11'd368: ", 
  "11'd369: ", "11'd370: ", "11'd371: ", "11'd372: ", "11'd373: ", "11'd374: ", "11'd375: ", "11'd376: ", 
  "11'd377: ", "11'd378: ", "11'd379: ", "11'd380: ", "11'd381: ", "11'd382: ", "11'd383: ", "11'd423: ", 
  "11'd424: ", "11'd425: ", "11'd426: ", "11'd427: ", "11'd428: ", "11'd429: ", "11'd430: ", "11'd431: ", 
  "11'd432: ", "11'd433: ", "11'd434: ", "11'd435: ", "11'd436: ", "11'd437: ", "11'd438: ", "11'd439: ", 
  "11'd440: ", "11'd441: ", "11'd442: ", "11'd443: ", "11'd444: ", "11'd445: ", "11'd446: ", "11'd447: ", 
  "11'd488: ", "11'd489: ", "11'd490: ", "11'd491: ", "11'd492: ", "11'd493: ", "11'd494: ", "11'd495: ", 
  "11'd496: ", "11'd497: ", "11'd498: ", "11'd499: ", "11'd500: ", "11'd501: ", "11'd502: ", "11'd503: ", 
  "11'd504: ", "11'd505: ", "11'd506: ", "11'd507: ", "11'd508: ", "11'd509: ", "11'd510: ", "11'd511: ", 
  "11'd553: ", "11'd554: ", "11'd555: ", "11'd556: ", "11'd557: ", "11'd558: ", "11'd559: ", "11'd560: ", 
  "11'd561: ", "11'd562: ", "11'd563: ", "11'd564: ", "11'd565: ", "11'd566: ", "11'd567: ", "11'd568: ", 
  "11'd569: ", "11'd570: ", "11'd571: ", "11'd572: ", "11'd573: ", "11'd574: ", "11'd575: ", "11'd618: ", 
  "11'd619: ", "11'd620: ", "11'd621: ", "11'd622: ", "11'd623: ", "11'd624: ", "11'd625: ", "11'd626: ", 
  "11'd627: ", "11'd628: ", "11'd629: ", "11'd630: ", "11'd631: ", "11'd632: ", "11'd633: ", "11'd634: ", 
  "11'd635: ", "11'd636: ", "11'd637: ", "11'd638: ", "11'd639: ", "11'd683: ", "11'd684: ", "11'd685: ", 
  "11'd686: ", "11'd687: ", "11'd688: ", "11'd689: ", "11'd690: ", "11'd691: ", "11'd692: ", "11'd693: ", 
  "11'd694: ", "11'd695: ", "11'd696: ", "11'd697: ", "11'd698: ", "11'd699: ", "11'd700: ", "11'd701: ", 
  "11'd702: ", "11'd703: ", "11'd748: ", "11'd749: ", "11'd750: ", "11'd751: ", "11'd752: ", "11'd753: ", 
  "11'd754: ", "11'd755: ", "11'd756: ", "11'd757: ", "11'd758: ", "11'd759: ", "11'd760: ", "11'd761: ", 
  "11'd762: ", "11'd763: ", "11'd764: ", "11'd765: ", "11'd766: ", "11'd767: ", "11'd813: ", "11'd814: ", 
  "11'd815: ", "11'd816: ", "11'd817: ", "11'd818: ", "11'd819: ", "11'd820: ", "11'd821: ", "11'd822: ", 
  "11'd823: ", "11'd824: ", "11'd825: ", "11'd826: ", "11'd827: ", "11'd828: ", "11'd829: ", "11'd830: ", 
  "11'd831: ", "11'd878: ", "11'd879: ", "11'd880: ", "11'd881: ", "11'd882: ", "11'd883: ", "11'd884: ", 
  "11'd885: ", "11'd886: ", "11'd887: ", "11'd888: ", "11'd889: ", "11'd890: ", "11'd891: ", "11'd892: ", 
  "11'd893: ", "11'd894: ", "11'd895: ", "11'd943: ", "11'd944: ", "11'd945: ", "11'd946: ", "11'd947: ", 
  "11'd948: ", "11'd949: ", "11'd950: ", "11'd951: ", "11'd952: ", "11'd953: ", "11'd954: ", "11'd955: ", 
  "11'd956: ", "11'd957: ", "11'd958: ", "11'd959: ", "11'd1008: ", "11'd1009: ", "11'd1010: ", "11'd1011: ", 
  "11'd1012: ", "11'd1013: ", "11'd1014: ", "11'd1015: ", "11'd1016: ", "11'd1017: ", "11'd1018: ", "11'd1019: ", 
  "11'd1020: ", "11'd1021: ", "11'd1022: ", "11'd1023: ", "11'd1073: ", "11'd1074: ", "11'd1075: ", "11'd1076: ", 
  "11'd1077: ", "11'd1078: ", "11'd1079: ", "11'd1080: ", "11'd1081: ", "11'd1082: ", "11'd1083: ", "11'd1084: ", 
  "11'd1085: ", "11'd1086: ", "11'd1087: ", "11'd1138: ", "11'd1139: ", "11'd1140: ", "11'd1141: ", "11'd1142: ", 
  "11'd1143: ", "11'd1144: ", "11'd1145: ", "11'd1146: ", "11'd1147: ", "11'd1148: ", "11'd1149: ", "11'd1150: ", 
  "11'd1151: ", "11'd1203: ", "11'd1204: ", "11'd1205: ", "11'd1206: ", "11'd1207: ", "11'd1208: ", "11'd1209: ", 
  "11'd1210: ", "11'd1211: ", "11'd1212: ", "11'd1213: ", "11'd1214: ", "11'd1215: ", "11'd1268: ", "11'd1269: ", 
  "11'd1270: ", "11'd1271: ", "11'd1272: ", "11'd1273: ", "11'd1274: ", "11'd1275: ", "11'd1276: ", "11'd1277: ", 
  "11'd1278: ", "11'd1279: ", "11'd1333: ", "11'd1334: ", "11'd1335: ", "11'd1336: ", "11'd1337: ", "11'd1338: ", 
  "11'd1339: ", "11'd1340: ", "11'd1341: ", "11'd1342: ", "11'd1343: ", "11'd1398: ", "11'd1399: ", "11'd1400: ", 
  "11'd1401: ", "11'd1402: ", "11'd1403: ", "11'd1404: ", "11'd1405: ", "11'd1406: ", "11'd1407: ", "11'd1463: ", 
  "11'd1464: ", "11'd1465: ", "11'd1466: ", "11'd1467: ", "11'd1468: ", "11'd1469: ", "11'd1470: ", "11'd1471: ", 
  "11'd1528: ", "11'd1529: ", "11'd1530: ", "11'd1531: ", "11'd1532: ", "11'd1533: ", "11'd1534: ", "11'd1535: ", 
  "11'd1593: ", "11'd1594: ", "11'd1595: ", "11'd1596: ", "11'd1597: ", "11'd1598: ", "11'd1599: ", "11'd1658: ", 
  "11'd1659: ", "11'd1660: ", "11'd1661: ", "11'd1662: ", "11'd1663: ", "11'd1723: ", "11'd1724: ", "11'd1725: ", 
  "11'd1726: ", "11'd1727: ", "11'd1788: ", "11'd1789: ", "11'd1790: ", "11'd1791: ", "11'd1853: ", "11'd1854: ", 
  "11'd1855: ", "11'd1918: ", "11'd1919: ", "11'd1983: "]
reason = "the larger magnitude is normalized to a leading one, so iv <= iu + 32 and the 496 entries beyond it are never addressed"

[[coverage.exclude]]
module = "tcr_sincos_rom"
text = ["default: quarter_cosine"]
reason = "the cosine offset is index[7:0] and the sine offset 256 minus it, so every offset lies in 0 to 256 and the default arm is never taken"

[[coverage.exclude]]
module = "tcr_farrow_cubic"
text = ["if (z_rounded > 20'sd32767)", "else if (z_rounded < -20'sd32767)"]
reason = "with 12-bit taps |y| never exceeds 20,479 (specification, Farrow lanes), so the output saturation never acts"

[[coverage.exclude]]
module = "tcr_carrier_derotator"
text = ["if (round_i > ChipHigh)", "end else if (round_i < ChipLow)", "if (round_q > ChipHigh)", "end else if (round_q < ChipLow)"]
reason = "each rail of y is at most 20,479 in magnitude, so |y| is at most 28,962, and the table's largest gain is 16,383.7 / 16,384, so each rail of z stays below 28,963 and never reaches the saturation at 32,767"

[[coverage.exclude]]
module = "tcr_buffer_rotator"
text = ["if (round_i > ChipHigh)", "end else if (round_i < ChipLow)", "if (round_q > ChipHigh)", "end else if (round_q < ChipLow)"]
reason = "the rotator turns the derotator's z, whose magnitude is at most 28,963, through a table whose gain is below 1, so no rail reaches the saturation at 32,767"

[[coverage.exclude]]
module = "tcr_timing_nco"
text = ["if (lag > 8'sd41 && overruns != 16'hFFFF)"]
reason = "at LANES = 2 the lag never exceeds 38: it starts at -3, a cycle that starts at or below 37 either places both chips, which advance at least floor(2 x 1.75) = 3 samples against at most 4 written, or stops below the band and ends at or below 6, and a cycle that starts at 38 skips and places both chips, which advance at least floor(3 x 1.75) = 5 samples"

# the kit's extra rules as well, which a release of over 10,000 cells leaves out, at over an hour more
[decks]
extra_rules = true

# release 1.3: 5% less power and 3% less standard-cell area than release 1.1 (120.82 mW, 1,894,524 um2, run release-3)
[[goal]]
figure = "power_mw"
max = 114.8

[[goal]]
figure = "cell_area_um2"
max = 1837700
