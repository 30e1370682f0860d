# written by scripts/eco_frozen.py from the ECO's patch and log (make eco-frozen); not edited by hand
[frozen]
start = "build/flow/orfs/results/ihp-sg13g2/tcr/eco/eco_0_routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the gates of the changed cones, renames the registers whose reset changed, and places its new cells with every other cell locked; nothing else moves"
except = [
  # registers whose reset changed, under their released and their patched names (4), which the clock tree sees as new sinks
  "u_regs.u_core_running_sync.sync_meta$_DFF_PP1_",
  "u_regs.u_core_running_sync.sync_meta$_DFF_P_",
  "u_regs.u_core_running_sync.sync_out$_DFF_PP1_",
  "u_regs.u_core_running_sync.sync_out$_DFF_P_",
  "u_regs.u_need_load_sync.sync_meta$_DFF_PP0_",
  "u_regs.u_need_load_sync.sync_meta$_DFF_P_",
  "u_regs.u_need_load_sync.sync_out$_DFF_PP0_",
  "u_regs.u_need_load_sync.sync_out$_DFF_P_",
  # gates of the released cones that the patch leaves without a load (638)
  "fanout23083",
  "fanout56273",
  "fanout56351",
  "fanout56352",
  "fanout56645",
  "fanout56696",
  "load_slew22303",
  "load_slew22306",
  "load_slew22307",
  "load_slew22308",
  "load_slew23360",
  "load_slew25187",
  "load_slew25188",
  "load_slew25191",
  "load_slew25194",
  "load_slew25196",
  "load_slew25197",
  "load_slew25198",
  "load_slew25199",
  "load_slew25200",
  "load_slew25202",
  "load_slew25203",
  "load_slew25206",
  "load_slew25207",
  "load_slew25208",
  "load_slew25210",
  "load_slew25211",
  "load_slew25213",
  "load_slew25214",
  "load_slew25215",
  "load_slew25217",
  "load_slew25219",
  "load_slew25220",
  "load_slew25222",
  "load_slew25227",
  "load_slew25228",
  "load_slew25231",
  "load_slew25234",
  "max_length31261",
  "max_length31262",
  "max_length31278",
  "max_length36849",
  "max_length36851",
  "max_length36852",
  "max_length36914",
  "max_length36915",
  "max_length36916",
  "max_length37902",
  "max_length37968",
  "max_length37969",
  "max_length38641",
  "rebuffer26739",
  "rebuffer27133",
  "rebuffer27134",
  "rebuffer27410",
  "rebuffer39912",
  "rebuffer39913",
  "rebuffer39914",
  "rebuffer39915",
  "rebuffer39916",
  "rebuffer39917",
  "rebuffer39918",
  "rebuffer39919",
  "rebuffer39920",
  "rebuffer39926",
  "rebuffer39929",
  "rebuffer39930",
  "rebuffer39932",
  "rebuffer39933",
  "rebuffer46762",
  "rebuffer46763",
  "rebuffer46764",
  "rebuffer46765",
  "rebuffer9862",
  "remap40236",
  "remap48562",
  "u_regs._2085_",
  "u_regs._2086_",
  "u_regs._2090_",
  "u_regs._2096_",
  "u_regs._2176_",
  "u_regs._2179_",
  "u_regs._2228_",
  "u_regs._2229_",
  "u_regs._2230_",
  "u_regs._2231_",
  "u_regs._2232_",
  "u_regs._2233_",
  "u_regs._2245_",
  "u_regs._2246_",
  "u_regs._2247_",
  "u_regs._2248_",
  "u_regs._2249_",
  "u_regs._2252_",
  "u_regs._2253_",
  "u_regs._2254_",
  "u_regs._2255_",
  "u_regs._2256_",
  "u_regs._2258_",
  "u_regs._2264_",
  "u_regs._2265_",
  "u_regs._2410_",
  "u_regs._2412_",
  "u_regs._2424_",
  "u_regs._2428_",
  "u_regs._2430_",
  "u_regs._2431_",
  "u_regs._2480_",
  "u_regs._2481_",
  "u_regs._2483_",
  "u_regs._2484_",
  "u_regs._2494_",
  "u_regs._2495_",
  "u_regs._2496_",
  "u_regs._2497_",
  "u_regs._2498_",
  "u_regs._2499_",
  "u_regs._2500_",
  "u_regs._2501_",
  "u_regs._2502_",
  "u_regs._2503_",
  "u_regs._2504_",
  "u_regs._2505_",
  "u_regs._2506_",
  "u_regs._2507_",
  "u_regs._2508_",
  "u_regs._2509_",
  "u_regs._2510_",
  "u_regs._2511_",
  "u_regs._2512_",
  "u_regs._2513_",
  "u_regs._2514_",
  "u_regs._2515_",
  "u_regs._2516_",
  "u_regs._2517_",
  "u_regs._2518_",
  "u_regs._2519_",
  "u_regs._2520_",
  "u_regs._2521_",
  "u_regs._2522_",
  "u_regs._2523_",
  "u_regs._2524_",
  "u_regs._2525_",
  "u_regs._2526_",
  "u_regs._2527_",
  "u_regs._2528_",
  "u_regs._2568_",
  "u_regs._2569_",
  "u_regs._2570_",
  "u_regs._2571_",
  "u_regs._2572_",
  "u_regs._2573_",
  "u_regs._2574_",
  "u_regs._2575_",
  "u_regs._2576_",
  "u_regs._2577_",
  "u_regs._2578_",
  "u_regs._2579_",
  "u_regs._2580_",
  "u_regs._2581_",
  "u_regs._2582_",
  "u_regs._2583_",
  "u_regs._2584_",
  "u_regs._2585_",
  "u_regs._2586_",
  "u_regs._2587_",
  "u_regs._2588_",
  "u_regs._2589_",
  "u_regs._2590_",
  "u_regs._2591_",
  "u_regs._2592_",
  "u_regs._2593_",
  "u_regs._2594_",
  "u_regs._2595_",
  "u_regs._2608_",
  "u_regs._2609_",
  "u_regs._2626_",
  "u_regs._2655_",
  "u_regs._2658_",
  "u_regs._2659_",
  "u_regs._2660_",
  "u_regs._2661_",
  "u_regs._2662_",
  "u_regs._2663_",
  "u_regs._2664_",
  "u_regs._2665_",
  "u_regs._2666_",
  "u_regs._2667_",
  "u_regs._2668_",
  "u_regs._2669_",
  "u_regs._2670_",
  "u_regs._2671_",
  "u_regs._2672_",
  "u_regs._2673_",
  "u_regs._2674_",
  "u_regs._2675_",
  "u_regs._2676_",
  "u_regs._2677_",
  "u_regs._2678_",
  "u_regs._2679_",
  "u_regs._2680_",
  "u_regs._2681_",
  "u_regs._2682_",
  "u_regs._2683_",
  "u_regs._2684_",
  "u_regs._2685_",
  "u_regs._2686_",
  "u_regs._2687_",
  "u_regs._2688_",
  "u_regs._2691_",
  "u_regs._2694_",
  "u_regs._2695_",
  "u_regs._2697_",
  "u_regs._2698_",
  "u_regs._2699_",
  "u_regs._2700_",
  "u_regs._2701_",
  "u_regs._2702_",
  "u_regs._2703_",
  "u_regs._2704_",
  "u_regs._2705_",
  "u_regs._2706_",
  "u_regs._2707_",
  "u_regs._2708_",
  "u_regs._2709_",
  "u_regs._2710_",
  "u_regs._2711_",
  "u_regs._2712_",
  "u_regs._2713_",
  "u_regs._2714_",
  "u_regs._2715_",
  "u_regs._2716_",
  "u_regs._2717_",
  "u_regs._2718_",
  "u_regs._2719_",
  "u_regs._2720_",
  "u_regs._2721_",
  "u_regs._2722_",
  "u_regs._2723_",
  "u_regs._2724_",
  "u_regs._2725_",
  "u_regs._2726_",
  "u_regs._2727_",
  "u_regs._2728_",
  "u_regs._2729_",
  "u_regs._2730_",
  "u_regs._2731_",
  "u_regs._2732_",
  "u_regs._2733_",
  "u_regs._2734_",
  "u_regs._2735_",
  "u_regs._2736_",
  "u_regs._2737_",
  "u_regs._2738_",
  "u_regs._2739_",
  "u_regs._2740_",
  "u_regs._2741_",
  "u_regs._2742_",
  "u_regs._2743_",
  "u_regs._2744_",
  "u_regs._2745_",
  "u_regs._2746_",
  "u_regs._2747_",
  "u_regs._2748_",
  "u_regs._2749_",
  "u_regs._2750_",
  "u_regs._2751_",
  "u_regs._2752_",
  "u_regs._2753_",
  "u_regs._2754_",
  "u_regs._2755_",
  "u_regs._2756_",
  "u_regs._2757_",
  "u_regs._2758_",
  "u_regs._2759_",
  "u_regs._2760_",
  "u_regs._2761_",
  "u_regs._2762_",
  "u_regs._2763_",
  "u_regs._2764_",
  "u_regs._2765_",
  "u_regs._2766_",
  "u_regs._2767_",
  "u_regs._2768_",
  "u_regs._2769_",
  "u_regs._2770_",
  "u_regs._2771_",
  "u_regs._2772_",
  "u_regs._2773_",
  "u_regs._2774_",
  "u_regs._2775_",
  "u_regs._2776_",
  "u_regs._2777_",
  "u_regs._2778_",
  "u_regs._2779_",
  "u_regs._2780_",
  "u_regs._2781_",
  "u_regs._2782_",
  "u_regs._2783_",
  "u_regs._2784_",
  "u_regs._2785_",
  "u_regs._2786_",
  "u_regs._2787_",
  "u_regs._2788_",
  "u_regs._2789_",
  "u_regs._2790_",
  "u_regs._2791_",
  "u_regs._2792_",
  "u_regs._2793_",
  "u_regs._2794_",
  "u_regs._2795_",
  "u_regs._2796_",
  "u_regs._2797_",
  "u_regs._2798_",
  "u_regs._2799_",
  "u_regs._2800_",
  "u_regs._2801_",
  "u_regs._2802_",
  "u_regs._2803_",
  "u_regs._2804_",
  "u_regs._2805_",
  "u_regs._2806_",
  "u_regs._2807_",
  "u_regs._2808_",
  "u_regs._2809_",
  "u_regs._2810_",
  "u_regs._2811_",
  "u_regs._2812_",
  "u_regs._2813_",
  "u_regs._2814_",
  "u_regs._2815_",
  "u_regs._2816_",
  "u_regs._2817_",
  "u_regs._2818_",
  "u_regs._2819_",
  "u_regs._2820_",
  "u_regs._2821_",
  "u_regs._2822_",
  "u_regs._2823_",
  "u_regs._2824_",
  "u_regs._2825_",
  "u_regs._2826_",
  "u_regs._2827_",
  "u_regs._2828_",
  "u_regs._2829_",
  "u_regs._2830_",
  "u_regs._2831_",
  "u_regs._2832_",
  "u_regs._2833_",
  "u_regs._2835_",
  "u_regs._2836_",
  "u_regs._2837_",
  "u_regs._3076_",
  "u_regs._3077_",
  "u_regs._3088_",
  "u_regs._3089_",
  "u_regs._3090_",
  "u_regs._3091_",
  "u_regs._3092_",
  "u_regs._3093_",
  "u_regs._3094_",
  "u_regs._3095_",
  "u_regs._3096_",
  "u_regs._3097_",
  "u_regs._3098_",
  "u_regs._3099_",
  "u_regs._3117_",
  "u_regs._3118_",
  "u_regs._3119_",
  "u_regs._3120_",
  "u_regs._3125_",
  "u_regs._3137_",
  "u_regs._3138_",
  "u_regs._3152_",
  "u_regs._3155_",
  "u_regs._3163_",
  "u_regs._3166_",
  "u_regs._3172_",
  "u_regs._3203_",
  "u_regs._3213_",
  "u_regs._3214_",
  "u_regs._3215_",
  "u_regs._3216_",
  "u_regs._3217_",
  "u_regs._3218_",
  "u_regs._3219_",
  "u_regs._3220_",
  "u_regs._3221_",
  "u_regs._3222_",
  "u_regs._3223_",
  "u_regs._3224_",
  "u_regs._3225_",
  "u_regs._3226_",
  "u_regs._3227_",
  "u_regs._3228_",
  "u_regs._3229_",
  "u_regs._3230_",
  "u_regs._3231_",
  "u_regs._3232_",
  "u_regs._3233_",
  "u_regs._3234_",
  "u_regs._3235_",
  "u_regs._3236_",
  "u_regs._3237_",
  "u_regs._3238_",
  "u_regs._3239_",
  "u_regs._3240_",
  "u_regs._3241_",
  "u_regs._3242_",
  "u_regs._3243_",
  "u_regs._3394_",
  "u_regs._3395_",
  "u_regs._3399_",
  "u_regs._3400_",
  "u_regs._3401_",
  "u_regs._3402_",
  "u_regs._3403_",
  "u_regs._3405_",
  "u_regs._3406_",
  "u_regs._3407_",
  "u_regs._3409_",
  "u_regs._3417_",
  "u_regs._3463_",
  "u_regs._3464_",
  "u_regs._3465_",
  "u_regs._3467_",
  "u_regs._3468_",
  "u_regs._3469_",
  "u_regs._3470_",
  "u_regs._3471_",
  "u_regs._3472_",
  "u_regs._3473_",
  "u_regs._3475_",
  "u_regs._3476_",
  "u_regs._3478_",
  "u_regs._3485_",
  "u_regs._3486_",
  "u_regs._3488_",
  "u_regs._3489_",
  "u_regs._3490_",
  "u_regs._3491_",
  "u_regs._3492_",
  "u_regs._3493_",
  "u_regs._3494_",
  "u_regs._3495_",
  "u_regs._3496_",
  "u_regs._3497_",
  "u_regs._3498_",
  "u_regs._3499_",
  "u_regs._3500_",
  "u_regs._3501_",
  "u_regs._3502_",
  "u_regs._3503_",
  "u_regs._3506_",
  "u_regs._3507_",
  "u_regs._3508_",
  "u_regs._3509_",
  "u_regs._3511_",
  "u_regs._3512_",
  "u_regs._3513_",
  "u_regs._3514_",
  "u_regs._3515_",
  "u_regs._3516_",
  "u_regs._3517_",
  "u_regs._3518_",
  "u_regs._3521_",
  "u_regs._3522_",
  "u_regs._3523_",
  "u_regs._3524_",
  "u_regs._3525_",
  "u_regs._3526_",
  "u_regs._3527_",
  "u_regs._3528_",
  "u_regs._3529_",
  "u_regs._3530_",
  "u_regs._3531_",
  "u_regs._3532_",
  "u_regs._3533_",
  "u_regs._3534_",
  "u_regs._3535_",
  "u_regs._3536_",
  "u_regs._3537_",
  "u_regs._3538_",
  "u_regs._3539_",
  "u_regs._3540_",
  "u_regs._3541_",
  "u_regs._3542_",
  "u_regs._3543_",
  "u_regs._3544_",
  "u_regs._3548_",
  "u_regs._3592_",
  "u_regs._3593_",
  "u_regs._3597_",
  "u_regs._3602_",
  "u_regs._3608_",
  "u_regs._3609_",
  "u_regs._3610_",
  "u_regs._3615_",
  "u_regs._3616_",
  "u_regs._3617_",
  "u_regs._3618_",
  "u_regs._3619_",
  "u_regs._3624_",
  "u_regs._3625_",
  "u_regs._3626_",
  "u_regs._3627_",
  "u_regs._3628_",
  "u_regs._3633_",
  "u_regs._3634_",
  "u_regs._3635_",
  "u_regs._3636_",
  "u_regs._3637_",
  "u_regs._3638_",
  "u_regs._3639_",
  "u_regs._3640_",
  "u_regs._3641_",
  "u_regs._3642_",
  "u_regs._3643_",
  "u_regs._3644_",
  "u_regs._3645_",
  "u_regs._3646_",
  "u_regs._3648_",
  "u_regs._3649_",
  "u_regs._3650_",
  "u_regs._3651_",
  "u_regs._3652_",
  "u_regs._3653_",
  "u_regs._3654_",
  "u_regs._3655_",
  "u_regs._3657_",
  "u_regs._3658_",
  "u_regs._3659_",
  "u_regs._3660_",
  "u_regs._3661_",
  "u_regs._3662_",
  "u_regs._3663_",
  "u_regs._3664_",
  "u_regs._3666_",
  "u_regs._3667_",
  "u_regs._3668_",
  "u_regs._3669_",
  "u_regs._3670_",
  "u_regs._3671_",
  "u_regs._3672_",
  "u_regs._3673_",
  "u_regs._3674_",
  "u_regs._3675_",
  "u_regs._3676_",
  "u_regs._3677_",
  "u_regs._3678_",
  "u_regs._3679_",
  "u_regs._3680_",
  "u_regs._3681_",
  "u_regs._3682_",
  "u_regs._3683_",
  "u_regs._3684_",
  "u_regs._3685_",
  "u_regs._3686_",
  "u_regs._3687_",
  "u_regs._3688_",
  "u_regs._3689_",
  "u_regs._3690_",
  "u_regs._3691_",
  "u_regs._3692_",
  "u_regs._3693_",
  "u_regs._3694_",
  "u_regs._3695_",
  "u_regs._3696_",
  "u_regs._3697_",
  "u_regs._3698_",
  "u_regs._3699_",
  "u_regs._3700_",
  "u_regs._3701_",
  "u_regs._3702_",
  "u_regs._3703_",
  "u_regs._3704_",
  "u_regs._3705_",
  "u_regs._3706_",
  "u_regs._3707_",
  "u_regs._3708_",
  "u_regs._3709_",
  "u_regs._3710_",
  "u_regs._3711_",
  "u_regs._3712_",
  "u_regs._3713_",
  "u_regs._3714_",
  "u_regs._3715_",
  "u_regs._3716_",
  "u_regs._3717_",
  "u_regs._3718_",
  "u_regs._3719_",
  "u_regs._3720_",
  "u_regs._3721_",
  "u_regs._3722_",
  "u_regs._3723_",
  "u_regs._3724_",
  "u_regs._3725_",
  "u_regs._3726_",
  "u_regs._3727_",
  "u_regs._3728_",
  "u_regs._3729_",
  "u_regs._3730_",
  "u_regs._3732_",
  "u_regs._3733_",
  "u_regs._3734_",
  "u_regs._3735_",
  "u_regs._3736_",
  "u_regs._3738_",
  "u_regs._3739_",
  "u_regs._3740_",
  "u_regs._3741_",
  "u_regs._3821_",
  "u_regs._3822_",
  "u_regs._3823_",
  "u_regs._3825_",
  "u_regs._3826_",
  "u_regs._3827_",
  "u_regs._3828_",
  "u_regs._3829_",
  "u_regs._3830_",
  "u_regs._3831_",
  "u_regs._3834_",
  "u_regs._3835_",
  "u_regs._3836_",
  "u_regs._3837_",
  "u_regs._3838_",
  "u_regs._3839_",
  "u_regs._3840_",
  "u_regs._3841_",
  "u_regs._4012_",
  "u_regs._4013_",
  "u_regs._4014_",
  "u_regs._4015_",
  "u_regs._4016_",
  "u_regs._4017_",
  "u_regs._4018_",
  "u_regs._4019_",
  "u_regs.u_core_running_sync._03_",
]
