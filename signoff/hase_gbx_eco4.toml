include = "signoff/hase_gbx.limits.toml"
design = "build/eco3/src/hase_gbx.json"

[[mode]]
name = "func"
sdc = ["build/eco3/src/constraints/hase_gbx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco3/src/constraints/hase_gbx_shift.sdc"]

# The register files count with the specification's power for IR alone, so
# their views here carry no internal power of their own (make final writes
# them). Timing and pins are the kit's typical view at every corner.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco3/src/tb/models/fakeregfile_64x64.sv"]
lib = { slow = "build/memory_views/fakeregfile_64x64.lib", typical = "build/memory_views/fakeregfile_64x64.lib", fast = "build/memory_views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco3/src/tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/memory_views/fakeregfile_128x64.lib", typical = "build/memory_views/fakeregfile_128x64.lib", fast = "build/memory_views/fakeregfile_128x64.lib" }

# The lane partition is that of ECO 4. Its abstract and one timing view a
# corner come from its ECO 4 routed layout, and its GDS is merged into the
# top's. Its own sign-off run is that of its ECO 4 configuration, in its
# ECO 4 layout folder.
[[macro]]
name = "hase_lane"
lef = "build/eco4/hase_lane/abstract/hase_lane.lef"
gds = "build/eco4/hase_lane/results/10_final.gds"
report = "build/eco4/hase_lane/signoff/report.json"
lib = { slow = "build/eco4/hase_lane/abstract/hase_lane_ss.lib", typical = "build/eco4/hase_lane/abstract/hase_lane_tt.lib", fast = "build/eco4/hase_lane/abstract/hase_lane_ff.lib" }

# Each partition's registers sit behind its own clock tree, so the top's
# tree reaches the partition's clock pins early by that insertion delay at
# each corner. The pins are clocked apart from the top's registers, and the
# partition's registers share the top registers' mean arrival.
[[timing.offset]]
name = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
reason = "partition clock pins, reached early by the partition's own clock tree insertion delay so that its registers share the top registers' mean arrival"

# Scan ports in the functional mode carry no data; their SDC keeps them
# bounded at a tenth of their chain's clock period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

# Ports that the register block leaves unread or constant
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are addressed by 32-bit word, so the two byte-address bits are ignored"

[[allow]]
what = "unread_input"
names = ["axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]",
         "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
         "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]",
         "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
         "axi_wdata[30]", "axi_wdata[31]",
         "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register field lies in write data bits 5 to 7 or 9 to 31, so those bits and the strobes of the two upper bytes are ignored"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, and the low bit of both codes is 0"

# Clock-domain crossings and asynchronous resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_host_n", "rst_line_n", "rst_axi_n"]
to = ["u_reset_host.stage1_q", "u_reset_host.stage2_q", "u_reset_line.stage1_q", "u_reset_line.stage2_q", "u_reset_axi.stage1_q", "u_reset_axi.stage2_q"]
reason = "each raw reset is asserted asynchronously and released through its two-stage reset synchronizer; scan mode holds it inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi_regs.bist_request_q", "u_lane_control.control_request_q", "u_lane_control.control_ack_q", "u_lane_control.status_request_q", "u_lane_control.status_ack_q", "u_lane_control.host_in_reset_q", "u_lane_control.wake_request_q", "u_lane_control.wake_ack_q", "u_lane_control.run_request_q", "u_lane_control.run_ack_q", "u_lane_control.line_alive_q"]
reason = "request and acknowledge toggles or levels between the register block, the host half and the line half of lane control, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_control.control_shadow_q"]
to = ["u_lane_control.control_enable_q", "u_lane_control.control_bypass_q"]
gated_by = ["u_lane_control.u_sync_control_request.stage2_q"]
reason = "lane enables and bypass, held in the shadow register until the host acknowledges the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lane_control.snapshot_q"]
to = ["u_lane_control.status_q", "u_lane_control.axi_events_q"]
gated_by = ["u_lane_control.u_sync_status_request.stage2_q"]
reason = "status snapshot, held by the host half until the register block acknowledges the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lane_control.active_mask_q", "u_lane_control.active_bypass_q"]
to = ["u_lane_control.line_mask_q", "u_lane_control.line_bypass_q", "u_lane_control.line_open_q", "u_lane_control.line_clk_en_q", "u_lane_control.line_bypass_lanes_q", "u_lane_control.line_reset_n_q"]
gated_by = ["u_lane_control.u_sync_wake_request.stage2_q"]
reason = "lane mask and bypass, held by the host half while its wake request is up and taken by the line half, with the partitions' line resets, when the synchronized request rises"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; the RTL leaves scan_in unread and ties scan_out low"

# ECO 4 starts from release 1.3's routed top (ECO 3's) and gives the setup
# slack beyond the kept margin to power: cells take smaller masters in
# their own places, and their nets are routed again, and the 696 hold and
# timing buffers that their paths no longer need are taken out, their loads
# joining the net that fed them. No cell is added or moved, every register
# keeps its name, and the spares stay as they were. The partitions are
# those of ECO 4.
[frozen]
start = "build/eco3/hase_gbx/results/10_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "clock buffers that ECO 4 stepped down to a smaller size keep their place, their net and their sinks, so the clock tree differs from release 1.3 only in those masters; hold and timing buffers that ECO 4 took out are gone from the placement, and their loads hang on the net that fed them"
# Generated by make eco4-frozen LEVEL=hase_gbx from the resized clock buffers and the removed buffers
except = [
  "clkbuf_2_1_0__09834_", "clkbuf_leaf_0__09835_", "clkbuf_leaf_0_clk_axi",
  "clkbuf_leaf_10__09834_", "clkbuf_leaf_10_clk_axi", "clkbuf_leaf_10_clk_line",
  "clkbuf_leaf_11__09833_", "clkbuf_leaf_11__09835_", "clkbuf_leaf_11__09836_",
  "clkbuf_leaf_11_clk_axi", "clkbuf_leaf_11_clk_line", "clkbuf_leaf_12__09834_",
  "clkbuf_leaf_16__09834_", "clkbuf_leaf_16__09836_", "clkbuf_leaf_16_clk_host",
  "clkbuf_leaf_17__09833_", "clkbuf_leaf_17__09834_", "clkbuf_leaf_17__09836_",
  "clkbuf_leaf_17_clk_host", "clkbuf_leaf_18__09833_", "clkbuf_leaf_19__09833_",
  "clkbuf_leaf_19__09836_", "clkbuf_leaf_1__09833_", "clkbuf_leaf_1__09834_",
  "clkbuf_leaf_21__09833_", "clkbuf_leaf_21__09836_", "clkbuf_leaf_22__09833_",
  "clkbuf_leaf_22__09836_", "clkbuf_leaf_22_clk_host", "clkbuf_leaf_23__09833_",
  "clkbuf_leaf_24__09833_", "clkbuf_leaf_24_clk_host", "clkbuf_leaf_25__09834_",
  "clkbuf_leaf_25__09835_", "clkbuf_leaf_25_clk_host", "clkbuf_leaf_26__09834_",
  "clkbuf_leaf_26__09835_", "clkbuf_leaf_27__09834_", "clkbuf_leaf_27__09835_",
  "clkbuf_leaf_27_clk_host", "clkbuf_leaf_28__09834_", "clkbuf_leaf_29__09834_",
  "clkbuf_leaf_29__09835_", "clkbuf_leaf_29__09836_", "clkbuf_leaf_2__09833_",
  "clkbuf_leaf_2__09834_", "clkbuf_leaf_30__09834_", "clkbuf_leaf_30_clk_host",
  "clkbuf_leaf_31__09834_", "clkbuf_leaf_31_clk_host", "clkbuf_leaf_32__09836_",
  "clkbuf_leaf_34__09834_", "clkbuf_leaf_35__09833_", "clkbuf_leaf_36__09834_",
  "clkbuf_leaf_36__09835_", "clkbuf_leaf_37__09833_", "clkbuf_leaf_37__09834_",
  "clkbuf_leaf_37__09836_", "clkbuf_leaf_38__09834_", "clkbuf_leaf_45__09833_",
  "clkbuf_leaf_6__09833_", "rebuffer1082", "rebuffer1163",
  "rebuffer1164", "rebuffer1166", "rebuffer1168",
  "rebuffer1169", "rebuffer1170", "rebuffer1172",
  "rebuffer1173", "rebuffer1174", "rebuffer1176",
  "rebuffer1177", "rebuffer1179", "rebuffer1180",
  "rebuffer1190", "rebuffer1191", "rebuffer1192",
  "rebuffer1193", "rebuffer1194", "rebuffer1197",
  "rebuffer1201", "rebuffer1203", "rebuffer1204",
  "rebuffer1205", "rebuffer1206", "rebuffer1208",
  "rebuffer1209", "rebuffer1212", "rebuffer1213",
  "rebuffer1214", "rebuffer1218", "rebuffer1222",
  "rebuffer1224", "rebuffer1227", "rebuffer1229",
  "rebuffer1231", "rebuffer1232", "rebuffer1233",
  "rebuffer1235", "rebuffer1257", "rebuffer1263",
  "rebuffer1266", "rebuffer1270", "rebuffer1271",
  "rebuffer1273", "rebuffer1276", "rebuffer1277",
  "rebuffer1280", "rebuffer1312", "rebuffer1316",
  "rebuffer1318", "rebuffer1320", "rebuffer1322",
  "rebuffer1324", "rebuffer1325", "rebuffer1327",
  "rebuffer1328", "rebuffer1329", "rebuffer1330",
  "rebuffer1331", "rebuffer1334", "rebuffer1336",
  "rebuffer1338", "rebuffer1339", "rebuffer1350",
  "rebuffer1352", "rebuffer1355", "rebuffer1357",
  "rebuffer1362", "rebuffer1379", "rebuffer1380",
  "rebuffer1381", "rebuffer1382", "rebuffer1409",
  "rebuffer1412", "rebuffer1413", "rebuffer1415",
  "rebuffer1422", "rebuffer1431", "rebuffer1432",
  "rebuffer1433", "rebuffer1434", "rebuffer1435",
  "rebuffer1436", "rebuffer1437", "rebuffer1438",
  "rebuffer1439", "rebuffer1440", "rebuffer1441",
  "rebuffer1442", "rebuffer1443", "rebuffer1444",
  "rebuffer1445", "rebuffer1446", "rebuffer1447",
  "rebuffer1448", "rebuffer1449", "rebuffer1450",
  "rebuffer1451", "rebuffer1452", "rebuffer1453",
  "rebuffer1454", "rebuffer1455", "rebuffer1456",
  "rebuffer1457", "rebuffer1458", "rebuffer1459",
  "rebuffer1460", "rebuffer1461", "rebuffer1462",
  "rebuffer1463", "rebuffer1465", "rebuffer1466",
  "rebuffer1467", "rebuffer1468", "rebuffer1469",
  "rebuffer1470", "rebuffer1471", "rebuffer1472",
  "rebuffer1473", "rebuffer1474", "rebuffer1475",
  "rebuffer1476", "rebuffer1566", "rebuffer1567",
  "rebuffer1568", "rebuffer1569", "rebuffer1572",
  "rebuffer1573", "rebuffer1574", "rebuffer1575",
  "rebuffer1577", "rebuffer1580", "rebuffer1584",
  "rebuffer1585", "rebuffer1588", "rebuffer1710",
  "rebuffer1730", "rebuffer1741", "rebuffer1746",
  "rebuffer1747", "rebuffer1819", "rebuffer1821",
  "rebuffer1825", "rebuffer1827", "rebuffer1838",
  "rebuffer1840", "rebuffer1919", "rebuffer1921",
  "rebuffer1922", "rebuffer1924", "rebuffer1929",
  "rebuffer1932", "rebuffer1933", "rebuffer2036",
  "rebuffer2046", "rebuffer2048", "rebuffer2051",
  "rebuffer2084", "rebuffer2475", "rebuffer2478",
  "rebuffer2552", "rebuffer2555", "rebuffer2558",
  "rebuffer2651", "rebuffer2652", "rebuffer2671",
  "rebuffer2672", "rebuffer2674", "rebuffer2676",
  "rebuffer2679", "rebuffer2680", "rebuffer2682",
  "rebuffer2685", "rebuffer2689", "rebuffer2693",
  "rebuffer2696", "rebuffer2705", "rebuffer2712",
  "rebuffer2713", "rebuffer2714", "rebuffer2716",
  "rebuffer2718", "rebuffer2721", "rebuffer2725",
  "rebuffer2729", "rebuffer2730", "rebuffer2732",
  "rebuffer2735", "rebuffer2736", "rebuffer2740",
  "rebuffer2741", "rebuffer2742", "rebuffer2744",
  "rebuffer2746", "rebuffer2747", "rebuffer2749",
  "rebuffer2750", "rebuffer2751", "rebuffer2752",
  "rebuffer2753", "rebuffer2754", "rebuffer2755",
  "rebuffer2757", "rebuffer2758", "rebuffer2759",
  "rebuffer2760", "rebuffer2761", "rebuffer2762",
  "rebuffer2764", "rebuffer2765", "rebuffer2766",
  "rebuffer2767", "rebuffer2768", "rebuffer2769",
  "rebuffer2770", "rebuffer2771", "rebuffer2772",
  "rebuffer2774", "rebuffer2776", "rebuffer2779",
  "rebuffer2780", "rebuffer2781", "rebuffer2782",
  "rebuffer2784", "rebuffer2785", "rebuffer2786",
  "rebuffer2787", "rebuffer2788", "rebuffer2789",
  "rebuffer2790", "rebuffer2792", "rebuffer2793",
  "rebuffer2795", "rebuffer2796", "rebuffer2797",
  "rebuffer2800", "rebuffer2802", "rebuffer2803",
  "rebuffer2804", "rebuffer2805", "rebuffer2806",
  "rebuffer2807", "rebuffer2808", "rebuffer2812",
  "rebuffer2813", "rebuffer2817", "rebuffer2820",
  "rebuffer2821", "rebuffer2822", "rebuffer2823",
  "rebuffer2824", "rebuffer2825", "rebuffer2826",
  "rebuffer2827", "rebuffer2828", "rebuffer2829",
  "rebuffer2830", "rebuffer2831", "rebuffer2832",
  "rebuffer2834", "rebuffer2835", "rebuffer2836",
  "rebuffer2838", "rebuffer2839", "rebuffer2840",
  "rebuffer2841", "rebuffer2842", "rebuffer2845",
  "rebuffer2847", "rebuffer2848", "rebuffer2850",
  "rebuffer2851", "rebuffer2852", "rebuffer2853",
  "rebuffer2854", "rebuffer2857", "rebuffer2858",
  "rebuffer2863", "rebuffer2866", "rebuffer2867",
  "rebuffer2868", "rebuffer2869", "rebuffer2872",
  "rebuffer2873", "rebuffer2874", "rebuffer2875",
  "rebuffer2876", "rebuffer2881", "rebuffer2882",
  "rebuffer2888", "rebuffer2891", "rebuffer2893",
  "rebuffer2895", "rebuffer2896", "rebuffer2897",
  "rebuffer2900", "rebuffer2903", "rebuffer2959",
  "rebuffer2960", "rebuffer2961", "rebuffer2962",
  "rebuffer2963", "rebuffer2964", "rebuffer2965",
  "rebuffer2966", "rebuffer2967", "rebuffer2968",
  "rebuffer2969", "rebuffer2970", "rebuffer2971",
  "rebuffer2972", "rebuffer2973", "rebuffer2974",
  "rebuffer2975", "rebuffer2976", "rebuffer2977",
  "rebuffer2978", "rebuffer2979", "rebuffer2980",
  "rebuffer2981", "rebuffer2982", "rebuffer2983",
  "rebuffer2984", "rebuffer2985", "rebuffer2986",
  "rebuffer2987", "rebuffer2988", "rebuffer2989",
  "rebuffer2990", "rebuffer2991", "rebuffer2992",
  "rebuffer2993", "rebuffer2994", "rebuffer2995",
  "rebuffer2996", "rebuffer2997", "rebuffer2998",
  "rebuffer2999", "rebuffer3000", "rebuffer3001",
  "rebuffer3002", "rebuffer3003", "rebuffer3004",
  "rebuffer3005", "rebuffer3006", "rebuffer3007",
  "rebuffer3008", "rebuffer3009", "rebuffer3010",
  "rebuffer3011", "rebuffer3012", "rebuffer3013",
  "rebuffer3014", "rebuffer3015", "rebuffer3016",
  "rebuffer3017", "rebuffer3018", "rebuffer3019",
  "rebuffer3020", "rebuffer3021", "rebuffer3022",
  "rebuffer3023", "rebuffer3024", "rebuffer3025",
  "rebuffer3026", "rebuffer3027", "rebuffer3028",
  "rebuffer3029", "rebuffer3030", "rebuffer3031",
  "rebuffer3032", "rebuffer3033", "rebuffer3034",
  "rebuffer3035", "rebuffer3036", "rebuffer3037",
  "rebuffer3038", "rebuffer3039", "rebuffer3040",
  "rebuffer3041", "rebuffer3042", "rebuffer3043",
  "rebuffer3044", "rebuffer3048", "rebuffer3050",
  "rebuffer3053", "rebuffer3054", "rebuffer3055",
  "rebuffer3056", "rebuffer3057", "rebuffer3058",
  "rebuffer3059", "rebuffer3060", "rebuffer3061",
  "rebuffer3062", "rebuffer3063", "rebuffer3064",
  "rebuffer3065", "rebuffer3066", "rebuffer3067",
  "rebuffer3068", "rebuffer3069", "rebuffer3070",
  "rebuffer3071", "rebuffer3072", "rebuffer3073",
  "rebuffer3074", "rebuffer3075", "rebuffer3076",
  "rebuffer3077", "rebuffer3078", "rebuffer3079",
  "rebuffer3080", "rebuffer3081", "rebuffer3083",
  "rebuffer3084", "rebuffer3085", "rebuffer3086",
  "rebuffer3087", "rebuffer3088", "rebuffer3089",
  "rebuffer3090", "rebuffer3091", "rebuffer3092",
  "rebuffer3093", "rebuffer3094", "rebuffer3095",
  "rebuffer3096", "rebuffer3097", "rebuffer3098",
  "rebuffer3099", "rebuffer3100", "rebuffer3101",
  "rebuffer3102", "rebuffer3103", "rebuffer3104",
  "rebuffer3105", "rebuffer3106", "rebuffer3107",
  "rebuffer3108", "rebuffer3109", "rebuffer3110",
  "rebuffer3111", "rebuffer3112", "rebuffer3114",
  "rebuffer3115", "rebuffer3117", "rebuffer3118",
  "rebuffer3119", "rebuffer3121", "rebuffer3122",
  "rebuffer3123", "rebuffer3124", "rebuffer3125",
  "rebuffer3126", "rebuffer3128", "rebuffer3129",
  "rebuffer3130", "rebuffer3131", "rebuffer3132",
  "rebuffer3136", "rebuffer3138", "rebuffer3139",
  "rebuffer3140", "rebuffer3141", "rebuffer3143",
  "rebuffer3146", "rebuffer3154", "rebuffer3155",
  "rebuffer3156", "rebuffer3158", "rebuffer3159",
  "rebuffer3161", "rebuffer3162", "rebuffer3163",
  "rebuffer3164", "rebuffer3165", "rebuffer3166",
  "rebuffer3167", "rebuffer3168", "rebuffer3169",
  "rebuffer3170", "rebuffer3171", "rebuffer3172",
  "rebuffer3173", "rebuffer3174", "rebuffer3175",
  "rebuffer3177", "rebuffer3178", "rebuffer3179",
  "rebuffer3180", "rebuffer3181", "rebuffer3182",
  "rebuffer3184", "rebuffer3185", "rebuffer3186",
  "rebuffer3187", "rebuffer3188", "rebuffer3189",
  "rebuffer3190", "rebuffer3191", "rebuffer3192",
  "rebuffer3193", "rebuffer3196", "rebuffer3198",
  "rebuffer3199", "rebuffer3200", "rebuffer3201",
  "rebuffer3202", "rebuffer3203", "rebuffer3204",
  "rebuffer3205", "rebuffer3206", "rebuffer3207",
  "rebuffer3208", "rebuffer3209", "rebuffer3210",
  "rebuffer3211", "rebuffer3212", "rebuffer3213",
  "rebuffer3214", "rebuffer3216", "rebuffer3217",
  "rebuffer3218", "rebuffer3220", "rebuffer3221",
  "rebuffer3222", "rebuffer3223", "rebuffer3224",
  "rebuffer3225", "rebuffer3226", "rebuffer3227",
  "rebuffer3228", "rebuffer3229", "rebuffer3230",
  "rebuffer3231", "rebuffer3232", "rebuffer3233",
  "rebuffer3239", "rebuffer3248", "rebuffer3249",
  "rebuffer3251", "rebuffer3252", "rebuffer3253",
  "rebuffer3255", "rebuffer3257", "rebuffer3258",
  "rebuffer3259", "rebuffer3260", "rebuffer3262",
  "rebuffer3263", "rebuffer3265", "rebuffer3266",
  "rebuffer3267", "rebuffer3268", "rebuffer3269",
  "rebuffer3270", "rebuffer3271", "rebuffer3272",
  "rebuffer3273", "rebuffer3274", "rebuffer3275",
  "rebuffer3276", "rebuffer3277", "rebuffer3278",
  "rebuffer3279", "rebuffer3280", "rebuffer3281",
  "rebuffer3282", "rebuffer3283", "rebuffer3284",
  "rebuffer3285", "rebuffer3286", "rebuffer3287",
  "rebuffer3288", "rebuffer3289", "rebuffer3290",
  "rebuffer3291", "rebuffer3292", "rebuffer3293",
  "rebuffer3294", "rebuffer3295", "rebuffer3296",
  "rebuffer3297", "rebuffer3298", "rebuffer3299",
  "rebuffer3300", "rebuffer3301", "rebuffer3302",
  "rebuffer3303", "rebuffer3304", "rebuffer3305",
  "rebuffer3306", "rebuffer3307", "rebuffer3308",
  "rebuffer3309", "rebuffer3310", "rebuffer3311",
  "rebuffer3312", "rebuffer3313", "rebuffer3314",
  "rebuffer3315", "rebuffer3316", "rebuffer3317",
  "rebuffer3318", "rebuffer3319", "rebuffer3320",
  "rebuffer3321", "rebuffer3322", "rebuffer3323",
  "rebuffer3324", "rebuffer3325", "rebuffer3326",
  "rebuffer3327", "rebuffer3328", "rebuffer3329",
  "rebuffer3330", "rebuffer3331", "rebuffer3332",
  "rebuffer3333", "rebuffer3334", "rebuffer3335",
  "rebuffer3336", "rebuffer3337", "rebuffer3338",
  "rebuffer3339", "rebuffer3340", "rebuffer3341",
  "rebuffer3342", "rebuffer3343", "rebuffer3344",
  "rebuffer3345", "rebuffer3346", "rebuffer3347",
  "rebuffer3348", "rebuffer3349", "rebuffer3350",
  "rebuffer3351", "rebuffer3352", "rebuffer3353",
  "rebuffer3354", "rebuffer3355", "rebuffer3357",
  "rebuffer3360", "rebuffer3362", "rebuffer3363",
  "rebuffer3365", "rebuffer3366", "rebuffer3367",
  "rebuffer3369", "rebuffer3370", "rebuffer3371",
  "rebuffer3374", "rebuffer3378", "rebuffer3381",
  "rebuffer3383", "rebuffer3386", "rebuffer3389",
  "rebuffer3391", "rebuffer3392", "rebuffer3395",
  "rebuffer3399", "rebuffer3403", "rebuffer3404",
  "rebuffer3407", "rebuffer3409", "rebuffer3410",
  "rebuffer3414", "rebuffer3415", "rebuffer3416",
  "rebuffer3429", "rebuffer3433", "rebuffer3435",
  "rebuffer3436", "rebuffer3438", "rebuffer3443",
  "rebuffer3447", "rebuffer3448", "rebuffer3451",
  "rebuffer3452", "rebuffer3454", "rebuffer3455",
  "rebuffer3456", "rebuffer3459", "rebuffer3460",
  "rebuffer3470", "rebuffer3475", "rebuffer3476",
  "rebuffer3480", "rebuffer3488", "rebuffer3489",
  "rebuffer3491", "rebuffer3492", "rebuffer3504",
  "rebuffer3509"
]
# End of generated cells

# Size of ECO 4, from the sizing stage's run on release 1.3's top (the plan
# in the specification's ECO 4 section): 9,188 cells resized, 61 of them
# clock buffers, 696 hold and timing buffers taken out, nothing added or
# moved, and 13,192 nets routed again. The router lays again about one
# neighbour for every three changed nets (sign-off counted 3,803 and 3,806
# rerouted nets in the partition where trials of the stage had routed 2,912
# and 2,816), so the goal allows 1.4 times the stage's nets, 18,469. Power
# is release 1.3's 243.13 mW less the change of standard-cell power of the
# top and its four partitions that the project's power check gives on the
# stages' layouts.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 696

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 9188

[[goal]]
figure = "nets_rerouted"
max = 18469

[[goal]]
figure = "power_mw"
max = 235.8

[[goal]]
figure = "setup_slack_ns"
min = 0.0423

[files]
synth = "build/eco3/hase_gbx/synth/1_synth.v"
def = "build/eco4/hase_gbx/results/10_final.def"
gds = "build/eco4/hase_gbx/results/10_final.gds"

# Power from the bench's workload run, over the window in which all four
# lanes carry the power virus. Bumps stand on a 50 um grid from the die's
# origin and alternate VDD and VSS along rows and columns, and each pad
# lands on every M9 strap of its net that lies wholly under it. The feed
# points lie along those straps within the pad, every 4 um. The grid stage
# writes them beside the layout,
# and make power-sources copies them here, so run it whenever the bumps or
# the M9 straps move.
[power]
workload = "test=workload"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
# Generated by make power-sources LEVEL=hase_gbx from the grid stage's feed points
sources.VDD = [
  ["M9", 3.000, 2.151], ["M9", 3.000, 6.151], ["M9", 3.000, 92.000], ["M9", 3.000, 96.000],
  ["M9", 3.000, 100.000], ["M9", 3.000, 104.000], ["M9", 3.000, 108.000], ["M9", 3.000, 192.000],
  ["M9", 3.000, 196.000], ["M9", 3.000, 200.000], ["M9", 3.000, 204.000], ["M9", 3.000, 208.000],
  ["M9", 3.000, 292.000], ["M9", 3.000, 296.000], ["M9", 3.000, 300.000], ["M9", 3.000, 304.000],
  ["M9", 3.000, 308.000], ["M9", 45.000, 42.000], ["M9", 45.000, 46.000], ["M9", 45.000, 50.000],
  ["M9", 45.000, 54.000], ["M9", 45.000, 58.000], ["M9", 51.000, 42.000], ["M9", 51.000, 46.000],
  ["M9", 51.000, 50.000], ["M9", 51.000, 54.000], ["M9", 51.000, 58.000], ["M9", 57.000, 42.000],
  ["M9", 57.000, 46.000], ["M9", 57.000, 50.000], ["M9", 57.000, 54.000], ["M9", 57.000, 58.000],
  ["M9", 45.000, 142.000], ["M9", 45.000, 146.000], ["M9", 45.000, 150.000], ["M9", 45.000, 154.000],
  ["M9", 45.000, 158.000], ["M9", 51.000, 142.000], ["M9", 51.000, 146.000], ["M9", 51.000, 150.000],
  ["M9", 51.000, 154.000], ["M9", 51.000, 158.000], ["M9", 57.000, 142.000], ["M9", 57.000, 146.000],
  ["M9", 57.000, 150.000], ["M9", 57.000, 154.000], ["M9", 57.000, 158.000], ["M9", 45.000, 242.000],
  ["M9", 45.000, 246.000], ["M9", 45.000, 250.000], ["M9", 45.000, 254.000], ["M9", 45.000, 258.000],
  ["M9", 51.000, 242.000], ["M9", 51.000, 246.000], ["M9", 51.000, 250.000], ["M9", 51.000, 254.000],
  ["M9", 51.000, 258.000], ["M9", 57.000, 242.000], ["M9", 57.000, 246.000], ["M9", 57.000, 250.000],
  ["M9", 57.000, 254.000], ["M9", 57.000, 258.000], ["M9", 93.000, 2.151], ["M9", 93.000, 6.151],
  ["M9", 99.000, 2.151], ["M9", 99.000, 6.151], ["M9", 105.000, 2.151], ["M9", 105.000, 6.151],
  ["M9", 93.000, 92.000], ["M9", 93.000, 96.000], ["M9", 93.000, 100.000], ["M9", 93.000, 104.000],
  ["M9", 93.000, 108.000], ["M9", 99.000, 92.000], ["M9", 99.000, 96.000], ["M9", 99.000, 100.000],
  ["M9", 99.000, 104.000], ["M9", 99.000, 108.000], ["M9", 105.000, 92.000], ["M9", 105.000, 96.000],
  ["M9", 105.000, 100.000], ["M9", 105.000, 104.000], ["M9", 105.000, 108.000], ["M9", 93.000, 192.000],
  ["M9", 93.000, 196.000], ["M9", 93.000, 200.000], ["M9", 93.000, 204.000], ["M9", 93.000, 208.000],
  ["M9", 99.000, 192.000], ["M9", 99.000, 196.000], ["M9", 99.000, 200.000], ["M9", 99.000, 204.000],
  ["M9", 99.000, 208.000], ["M9", 105.000, 192.000], ["M9", 105.000, 196.000], ["M9", 105.000, 200.000],
  ["M9", 105.000, 204.000], ["M9", 105.000, 208.000], ["M9", 93.000, 292.000], ["M9", 93.000, 296.000],
  ["M9", 93.000, 300.000], ["M9", 93.000, 304.000], ["M9", 93.000, 308.000], ["M9", 99.000, 292.000],
  ["M9", 99.000, 296.000], ["M9", 99.000, 300.000], ["M9", 99.000, 304.000], ["M9", 99.000, 308.000],
  ["M9", 105.000, 292.000], ["M9", 105.000, 296.000], ["M9", 105.000, 300.000], ["M9", 105.000, 304.000],
  ["M9", 105.000, 308.000], ["M9", 147.000, 42.000], ["M9", 147.000, 46.000], ["M9", 147.000, 50.000],
  ["M9", 147.000, 54.000], ["M9", 147.000, 58.000], ["M9", 153.000, 42.000], ["M9", 153.000, 46.000],
  ["M9", 153.000, 50.000], ["M9", 153.000, 54.000], ["M9", 153.000, 58.000], ["M9", 147.000, 142.000],
  ["M9", 147.000, 146.000], ["M9", 147.000, 150.000], ["M9", 147.000, 154.000], ["M9", 147.000, 158.000],
  ["M9", 153.000, 142.000], ["M9", 153.000, 146.000], ["M9", 153.000, 150.000], ["M9", 153.000, 154.000],
  ["M9", 153.000, 158.000], ["M9", 147.000, 242.000], ["M9", 147.000, 246.000], ["M9", 147.000, 250.000],
  ["M9", 147.000, 254.000], ["M9", 147.000, 258.000], ["M9", 153.000, 242.000], ["M9", 153.000, 246.000],
  ["M9", 153.000, 250.000], ["M9", 153.000, 254.000], ["M9", 153.000, 258.000]
]
sources.VSS = [
  ["M9", 6.000, 42.000], ["M9", 6.000, 46.000], ["M9", 6.000, 50.000], ["M9", 6.000, 54.000],
  ["M9", 6.000, 58.000], ["M9", 6.000, 142.000], ["M9", 6.000, 146.000], ["M9", 6.000, 150.000],
  ["M9", 6.000, 154.000], ["M9", 6.000, 158.000], ["M9", 6.000, 242.000], ["M9", 6.000, 246.000],
  ["M9", 6.000, 250.000], ["M9", 6.000, 254.000], ["M9", 6.000, 258.000], ["M9", 48.000, 2.151],
  ["M9", 48.000, 6.151], ["M9", 54.000, 2.151], ["M9", 54.000, 6.151], ["M9", 48.000, 92.000],
  ["M9", 48.000, 96.000], ["M9", 48.000, 100.000], ["M9", 48.000, 104.000], ["M9", 48.000, 108.000],
  ["M9", 54.000, 92.000], ["M9", 54.000, 96.000], ["M9", 54.000, 100.000], ["M9", 54.000, 104.000],
  ["M9", 54.000, 108.000], ["M9", 48.000, 192.000], ["M9", 48.000, 196.000], ["M9", 48.000, 200.000],
  ["M9", 48.000, 204.000], ["M9", 48.000, 208.000], ["M9", 54.000, 192.000], ["M9", 54.000, 196.000],
  ["M9", 54.000, 200.000], ["M9", 54.000, 204.000], ["M9", 54.000, 208.000], ["M9", 48.000, 292.000],
  ["M9", 48.000, 296.000], ["M9", 48.000, 300.000], ["M9", 48.000, 304.000], ["M9", 48.000, 308.000],
  ["M9", 54.000, 292.000], ["M9", 54.000, 296.000], ["M9", 54.000, 300.000], ["M9", 54.000, 304.000],
  ["M9", 54.000, 308.000], ["M9", 96.000, 42.000], ["M9", 96.000, 46.000], ["M9", 96.000, 50.000],
  ["M9", 96.000, 54.000], ["M9", 96.000, 58.000], ["M9", 102.000, 42.000], ["M9", 102.000, 46.000],
  ["M9", 102.000, 50.000], ["M9", 102.000, 54.000], ["M9", 102.000, 58.000], ["M9", 96.000, 142.000],
  ["M9", 96.000, 146.000], ["M9", 96.000, 150.000], ["M9", 96.000, 154.000], ["M9", 96.000, 158.000],
  ["M9", 102.000, 142.000], ["M9", 102.000, 146.000], ["M9", 102.000, 150.000], ["M9", 102.000, 154.000],
  ["M9", 102.000, 158.000], ["M9", 96.000, 242.000], ["M9", 96.000, 246.000], ["M9", 96.000, 250.000],
  ["M9", 96.000, 254.000], ["M9", 96.000, 258.000], ["M9", 102.000, 242.000], ["M9", 102.000, 246.000],
  ["M9", 102.000, 250.000], ["M9", 102.000, 254.000], ["M9", 102.000, 258.000], ["M9", 144.000, 2.151],
  ["M9", 144.000, 6.151], ["M9", 150.000, 2.151], ["M9", 150.000, 6.151], ["M9", 156.000, 2.151],
  ["M9", 156.000, 6.151], ["M9", 144.000, 92.000], ["M9", 144.000, 96.000], ["M9", 144.000, 100.000],
  ["M9", 144.000, 104.000], ["M9", 144.000, 108.000], ["M9", 150.000, 92.000], ["M9", 150.000, 96.000],
  ["M9", 150.000, 100.000], ["M9", 150.000, 104.000], ["M9", 150.000, 108.000], ["M9", 156.000, 92.000],
  ["M9", 156.000, 96.000], ["M9", 156.000, 100.000], ["M9", 156.000, 104.000], ["M9", 156.000, 108.000],
  ["M9", 144.000, 192.000], ["M9", 144.000, 196.000], ["M9", 144.000, 200.000], ["M9", 144.000, 204.000],
  ["M9", 144.000, 208.000], ["M9", 150.000, 192.000], ["M9", 150.000, 196.000], ["M9", 150.000, 200.000],
  ["M9", 150.000, 204.000], ["M9", 150.000, 208.000], ["M9", 156.000, 192.000], ["M9", 156.000, 196.000],
  ["M9", 156.000, 200.000], ["M9", 156.000, 204.000], ["M9", 156.000, 208.000], ["M9", 144.000, 292.000],
  ["M9", 144.000, 296.000], ["M9", 144.000, 300.000], ["M9", 144.000, 304.000], ["M9", 144.000, 308.000],
  ["M9", 150.000, 292.000], ["M9", 150.000, 296.000], ["M9", 150.000, 300.000], ["M9", 150.000, 304.000],
  ["M9", 150.000, 308.000], ["M9", 156.000, 292.000], ["M9", 156.000, 296.000], ["M9", 156.000, 300.000],
  ["M9", 156.000, 304.000], ["M9", 156.000, 308.000]
]
# End of generated feed points
