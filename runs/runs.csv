run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
r1_first_route,2026-12-22,a3cea76-dirty,cts,-127.7,-2876.4,0.3,,,9864.6
r1_first_route,2026-12-22,a3cea76-dirty,global_route,-124.4,-4180.8,-3.5,115,,10007.7
r1_first_route,2026-12-22,a3cea76-dirty,detail_route,,,,,stopped,
r2_macros_on_m4,2026-12-22,a3cea76-dirty,global_route,-121.8,-1532.4,-4.8,,,10008.7
r2_macros_on_m4,2026-12-22,a3cea76-dirty,detail_route,,,,,658,
r3_context_gap_12,2026-12-22,a3cea76-dirty,global_route,-122.8,-552.6,-1.9,,,10024.4
r3_context_gap_12,2026-12-22,a3cea76-dirty,detail_route,,,,,739,
r4_pins_on_m5_track,2026-12-22,a3cea76-dirty,detail_route,,,,,2110,
r5_pins_between_m5,2026-12-22,d17d28b-dirty,cts,-190.7,-874.7,7.4,,,9674.9
r5_pins_between_m5,2026-12-22,d17d28b-dirty,global_route,-191.0,-962.0,5.6,80,,9847.4
r5_pins_between_m5,2026-12-22,d17d28b-dirty,detail_route,-189.4,-521.0,-0.4,,0,9847.4
r5_pins_between_m5,2026-12-22,d17d28b-dirty,eco,-189.5,-520.5,-0.4,,0,9904.0
r5_pins_between_m5,2026-12-22,d17d28b-dirty,final,-189.5,-520.5,-0.4,,0,9904.0
r6_first_whole_signoff,2026-12-22,90f1137,place,44.7,0.0,-8.0,,,8662.1
r6_first_whole_signoff,2026-12-22,90f1137,cts,32.4,0.0,7.8,,,8974.1
r6_first_whole_signoff,2026-12-22,90f1137,global_route,51.8,0.0,10.8,167,,9078.6
r6_first_whole_signoff,2026-12-22,90f1137,detail_route,47.3,0.0,9.9,,0,9078.6
r6_first_whole_signoff,2026-12-22,90f1137,eco,47.3,0.0,11.0,,0,9089.3
r6_first_whole_signoff,2026-12-22,90f1137,final,47.3,0.0,11.0,,0,9089.3
r7_dense_top_straps,2026-12-22,d341d86,place,59.9,0.0,-8.0,,,8588.5
r7_dense_top_straps,2026-12-22,d341d86,cts,33.2,0.0,10.0,,,8834.2
r7_dense_top_straps,2026-12-22,d341d86,global_route,34.5,0.0,10.9,130,,8978.1
r7_dense_top_straps,2026-12-22,d341d86,detail_route,49.7,0.0,9.8,,0,8978.1
r7_dense_top_straps,2026-12-22,d341d86,eco,49.7,0.0,10.9,,0,8995.5
r7_dense_top_straps,2026-12-22,d341d86,final,49.7,0.0,10.9,,0,8995.5
r8a_layer_capacity,2026-12-22,c0d9120,place,47.2,0.0,-8.0,,,8574.0
r8a_layer_capacity,2026-12-22,c0d9120,cts,3.5,0.0,10.0,,,8886.8
r8a_layer_capacity,2026-12-22,c0d9120,global_route,18.0,0.0,12.1,2,,9047.4
r8a_layer_capacity,2026-12-22,c0d9120,detail_route,,,,,5,
r8b_pin_channels,2026-12-22,203c897,place,60.9,0.0,-8.0,,,8584.5
r8b_pin_channels,2026-12-22,203c897,cts,35.6,0.0,10.0,,,8900.2
r8b_pin_channels,2026-12-22,203c897,global_route,20.5,0.0,9.9,1,,9063.9
r8b_pin_channels,2026-12-22,203c897,detail_route,18.6,0.0,5.2,,0,9063.9
r8b_pin_channels,2026-12-22,203c897,eco,18.5,0.0,9.9,,0,9076.9
r8b_pin_channels,2026-12-22,203c897,final,18.5,0.0,9.9,,0,9076.9
r8_release,2026-12-22,491babe,place,60.9,0.0,-8.0,,,8584.5
r8_release,2026-12-22,491babe,cts,59.1,0.0,10.0,,,8932.4
r8_release,2026-12-22,491babe,global_route,33.2,0.0,8.7,2,,9071.6
r8_release,2026-12-22,491babe,detail_route,43.4,0.0,9.9,,0,9071.6
r8_release,2026-12-22,491babe,eco,53.6,0.0,14.4,,0,9216.9
r8_release,2026-12-22,491babe,final,53.6,0.0,14.4,,0,9216.9
r10_release,2026-12-23,ece2dfd,place,6.8,0.0,-8.0,,,8578.1
r10_release,2026-12-23,ece2dfd,cts,75.4,0.0,10.0,,,8871.4
r10_release,2026-12-23,ece2dfd,global_route,27.2,0.0,3.3,1,,9020.1
r10_release,2026-12-23,ece2dfd,detail_route,26.6,0.0,3.4,,0,9020.1
r10_release,2026-12-23,ece2dfd,eco,46.9,0.0,16.4,,0,9195.3
r10_release,2026-12-23,ece2dfd,final,46.9,0.0,16.4,,0,9195.3
d1_derivative,2026-12-23,ece2dfd,place,42.5,0.0,-8.0,,,9513.0
d1_derivative,2026-12-23,ece2dfd,cts,59.0,0.0,10.0,,,9875.7
d1_derivative,2026-12-23,ece2dfd,global_route,19.4,0.0,9.2,0,,10044.5
d1_derivative,2026-12-23,ece2dfd,detail_route,27.3,0.0,5.7,,0,10044.5
d1_derivative,2026-12-23,ece2dfd,signoff,44.0,0.0,15.0,,0,10347.1
r11_release,2026-12-23,b1405ff,place,6.8,0.0,-8.0,,,8578.1
r11_release,2026-12-23,b1405ff,cts,75.4,0.0,10.0,,,8871.4
r11_release,2026-12-23,b1405ff,global_route,27.2,0.0,3.3,1,,9020.1
r11_release,2026-12-23,b1405ff,detail_route,26.6,0.0,3.4,,0,9020.1
r11_release,2026-12-23,b1405ff,eco,59.9,0.0,16.4,,0,9195.8
r11_release,2026-12-23,b1405ff,final,59.9,0.0,16.4,,0,9195.8
d2_derivative,2026-12-23,b1405ff,place,42.5,0.0,-8.0,,,9513.0
d2_derivative,2026-12-23,b1405ff,cts,59.0,0.0,10.0,,,9875.7
d2_derivative,2026-12-23,b1405ff,global_route,19.4,0.0,9.2,0,,10044.5
d2_derivative,2026-12-23,b1405ff,detail_route,27.3,0.0,5.7,,0,10044.5
d2_derivative,2026-12-23,b1405ff,eco,59.7,0.0,14.6,,0,10347.8
d2_derivative,2026-12-23,b1405ff,final,59.7,0.0,14.6,,0,10347.8
r12_release,2026-12-23,4c553f5,place,49.0,0.0,-8.0,,,8593.0
r12_release,2026-12-23,4c553f5,cts,70.2,0.0,2.6,,,8972.9
r12_release,2026-12-23,4c553f5,global_route,41.3,0.0,-2.7,1,,9107.7
r12_release,2026-12-23,4c553f5,detail_route,66.8,0.0,-2.6,,0,9107.7
r12_release,2026-12-23,4c553f5,eco,66.8,0.0,17.2,,0,9259.5
r12_release,2026-12-23,4c553f5,final,66.8,0.0,17.2,,0,9259.5
d3_derivative,2026-12-23,d76a6d6,place,49.0,0.0,-8.0,,,9536.8
d3_derivative,2026-12-23,d76a6d6,cts,11.4,0.0,10.0,,,9924.2
d3_derivative,2026-12-23,d76a6d6,global_route,13.4,0.0,10.0,0,,10076.7
d3_derivative,2026-12-23,d76a6d6,detail_route,33.4,0.0,11.0,,0,10076.7
d3_derivative,2026-12-23,d76a6d6,eco,59.7,0.0,14.1,,0,10236.6
d3_derivative,2026-12-23,d76a6d6,final,59.7,0.0,14.1,,0,10236.6
r13_release,2026-12-23,64e07fa,place,49.0,0.0,-8.0,,,8593.0
r13_release,2026-12-23,64e07fa,cts,70.2,0.0,2.6,,,8972.9
r13_release,2026-12-23,64e07fa,global_route,41.3,0.0,-2.7,1,,9107.7
r13_release,2026-12-23,64e07fa,detail_route,66.8,0.0,-2.6,,0,9107.7
r13_release,2026-12-23,64e07fa,eco,66.8,0.0,17.2,,0,9259.6
r13_release,2026-12-23,64e07fa,final,66.8,0.0,17.2,,0,9259.6
d4_release,2026-12-23,64e07fa,place,49.0,0.0,-8.0,,,9536.8
d4_release,2026-12-23,64e07fa,cts,11.4,0.0,10.0,,,9924.2
d4_release,2026-12-23,64e07fa,global_route,13.4,0.0,10.0,0,,10076.7
d4_release,2026-12-23,64e07fa,detail_route,33.4,0.0,11.0,,0,10076.7
d4_release,2026-12-23,64e07fa,eco,60.3,0.0,14.1,,0,10236.7
d4_release,2026-12-23,64e07fa,final,60.3,0.0,14.1,,0,10236.7
r14_release,2026-12-23,f755e21,place,49.0,0.0,-8.0,,,8593.0
r14_release,2026-12-23,f755e21,cts,70.2,0.0,2.6,,,8972.9
r14_release,2026-12-23,f755e21,global_route,41.3,0.0,-2.7,1,,9107.7
r14_release,2026-12-23,f755e21,detail_route,66.8,0.0,-2.6,,0,9107.7
r14_release,2026-12-23,f755e21,eco,66.8,0.0,17.2,,0,9259.6
r14_release,2026-12-23,f755e21,final,66.8,0.0,17.2,,0,9259.6
d5_release,2026-12-23,f755e21,place,49.0,0.0,-8.0,,,9536.8
d5_release,2026-12-23,f755e21,cts,11.4,0.0,10.0,,,9924.2
d5_release,2026-12-23,f755e21,global_route,13.4,0.0,10.0,0,,10076.7
d5_release,2026-12-23,f755e21,detail_route,33.4,0.0,11.0,,0,10076.7
d5_release,2026-12-23,f755e21,eco,60.3,0.0,14.1,,0,10236.7
d5_release,2026-12-23,f755e21,final,60.3,0.0,14.1,,0,10236.7
d6_rebuild,2026-12-24,7afd0a7,place,49.0,0.0,-8.0,,,9536.8
d6_rebuild,2026-12-24,7afd0a7,cts,11.4,0.0,10.0,,,9924.2
d6_rebuild,2026-12-24,7afd0a7,global_route,13.4,0.0,10.0,0,,10076.7
d6_rebuild,2026-12-24,7afd0a7,detail_route,33.4,0.0,11.0,,0,10076.7
d6_rebuild,2026-12-24,7afd0a7,eco,60.3,0.0,14.1,,0,10236.7
d6_rebuild,2026-12-24,7afd0a7,final,60.3,0.0,14.1,,0,10236.7
e2_eco,2026-12-24,ef88749,final,51.8,0.0,14.1,,0,10236.7
e1_eco,2026-12-24,346d8f1,final,51.8,0.0,14.1,,0,10236.7
g7_grade,2026-12-24,fe825c9,place,21.5,0.0,-8.0,,,9555.2
g7_grade,2026-12-24,fe825c9,cts,55.8,0.0,9.8,,,9994.1
g7_grade,2026-12-24,fe825c9,global_route,15.2,0.0,7.1,3,,10145.6
g7_grade,2026-12-24,fe825c9,detail_route,29.7,0.0,7.8,,0,10145.6
g7_grade,2026-12-24,fe825c9,eco,56.8,0.0,14.3,,0,10446.9
g7_grade,2026-12-24,fe825c9,final,56.8,0.0,14.3,,0,10446.9
g8_grade,2026-12-24,1444374,place,21.5,0.0,-8.0,,,9555.2
g8_grade,2026-12-24,1444374,cts,29.9,0.0,9.9,,,10024.7
g8_grade,2026-12-24,1444374,global_route,18.1,0.0,4.1,4,,10176.0
g8_grade,2026-12-24,1444374,detail_route,41.0,0.0,5.1,,0,10176.0
g8_grade,2026-12-24,1444374,eco,50.4,0.0,15.4,,0,10333.9
g8_grade,2026-12-24,1444374,final,50.4,0.0,15.4,,0,10333.9
g9_grade,2026-12-24,914e21a,place,21.5,0.0,-8.0,,,9555.2
g9_grade,2026-12-24,914e21a,cts,29.9,0.0,9.9,,,10024.7
g9_grade,2026-12-24,914e21a,global_route,18.1,0.0,4.1,4,,10176.0
g9_grade,2026-12-24,914e21a,detail_route,41.0,0.0,5.1,,0,10176.0
g9_grade,2026-12-24,914e21a,eco,50.5,0.0,15.4,,0,10461.7
g9_grade,2026-12-24,914e21a,final,50.5,0.0,15.4,,0,10461.7
r15_first,2026-12-25,c582ae7,place,34.3,0.0,-8.0,,,8685.2
r15_first,2026-12-25,c582ae7,cts,72.7,0.0,3.7,,,8925.8
r15_first,2026-12-25,c582ae7,global_route,32.4,0.0,3.4,4,,9060.6
r15_first,2026-12-25,c582ae7,detail_route,62.9,0.0,1.7,,0,9060.6
r15_first,2026-12-25,c582ae7,eco,62.9,0.0,16.2,,0,9209.0
r15_first,2026-12-25,c582ae7,final,62.9,0.0,16.2,,0,9209.0
r15_trial_density,2026-12-25,c582ae7,place,49.6,0.0,-8.0,,,8625.7
r15_trial_density,2026-12-25,c582ae7,cts,66.5,0.0,10.0,,,8979.7
r15_trial_density,2026-12-25,c582ae7,global_route,25.3,0.0,10.7,2,,9159.0
r15_trial_padding,2026-12-25,c582ae7,place,52.6,0.0,-8.0,,,8758.6
r15_trial_padding,2026-12-25,c582ae7,cts,67.9,0.0,10.0,,,9084.7
r15_trial_padding,2026-12-25,c582ae7,global_route,30.3,0.0,8.6,0,,9159.2
r15_trial_strip,2026-12-25,c582ae7,place,56.4,0.0,-8.0,,,8759.4
r15_trial_strip,2026-12-25,c582ae7,cts,22.9,0.0,10.0,,,9036.6
r15_trial_strip,2026-12-25,c582ae7,global_route,34.7,0.0,11.4,1,,9175.2
d7_trial_padding,2026-12-25,c582ae7,place,38.1,0.0,-8.0,,,9612.3
d7_trial_padding,2026-12-25,c582ae7,cts,21.1,0.0,10.0,,,10012.9
d7_trial_padding,2026-12-25,c582ae7,global_route,20.5,0.0,9.1,3,,10162.0
d7_trial_strip,2026-12-25,c582ae7,place,43.4,0.0,-8.0,,,9583.0
d7_trial_strip,2026-12-25,c582ae7,cts,6.2,0.0,10.0,,,10015.6
d7_trial_strip,2026-12-25,c582ae7,global_route,16.4,0.0,9.4,1,,10163.3
g10_trial_padding,2026-12-25,c582ae7,place,33.5,0.0,-8.0,,,9712.2
g10_trial_padding,2026-12-25,c582ae7,cts,25.4,0.0,10.0,,,10109.5
g10_trial_padding,2026-12-25,c582ae7,global_route,33.3,0.0,10.3,4,,10294.1
g10_trial_strip,2026-12-25,c582ae7,place,13.1,0.0,-8.0,,,9693.7
g10_trial_strip,2026-12-25,c582ae7,cts,5.7,0.0,10.0,,,10083.1
g10_trial_strip,2026-12-25,c582ae7,global_route,28.2,0.0,5.9,6,,10275.1
r15,2026-12-25,ee1ce7d,place,56.4,0.0,-8.0,,,8759.4
r15,2026-12-25,ee1ce7d,cts,22.9,0.0,10.0,,,9036.6
r15,2026-12-25,ee1ce7d,global_route,34.7,0.0,11.4,1,,9175.2
r15,2026-12-25,ee1ce7d,detail_route,43.1,0.0,6.6,,0,9175.2
r15,2026-12-25,ee1ce7d,eco,60.3,0.0,16.1,,0,9325.4
r15,2026-12-25,ee1ce7d,final,60.3,0.0,16.1,,0,9325.4
d7,2026-12-25,ee1ce7d,place,37.6,0.0,-8.0,,,9688.3
d7,2026-12-25,ee1ce7d,cts,52.8,0.0,9.7,,,10019.2
d7,2026-12-25,ee1ce7d,global_route,31.6,0.0,5.8,1,,10116.2
d7,2026-12-25,ee1ce7d,detail_route,41.4,0.0,7.8,,0,10116.2
d7,2026-12-25,ee1ce7d,eco,60.5,0.0,16.3,,0,10420.2
d7,2026-12-25,ee1ce7d,final,60.5,0.0,16.3,,0,10420.2
e3,2026-12-25,ee1ce7d,final,60.5,0.0,16.3,,0,10420.2
g10,2026-12-25,ee1ce7d,place,30.1,0.0,-8.0,,,9669.8
g10,2026-12-25,ee1ce7d,cts,44.5,0.0,0.4,,,10055.0
g10,2026-12-25,ee1ce7d,global_route,7.6,0.0,-9.7,8,,10236.7
g10,2026-12-25,ee1ce7d,detail_route,16.5,0.0,-6.3,,0,10236.7
g10,2026-12-25,ee1ce7d,eco,55.6,0.0,14.4,,0,10549.2
g10,2026-12-25,ee1ce7d,final,55.6,0.0,14.4,,0,10549.2
g11,2026-12-25,03bf23f,place,24.0,0.0,-8.0,,,9784.0
g11,2026-12-25,03bf23f,cts,-28.5,-424.3,-0.7,,,10161.9
g11,2026-12-25,03bf23f,global_route,-0.4,-0.4,-10.0,7,,10317.8
g11,2026-12-25,03bf23f,detail_route,12.6,0.0,-6.4,,0,10317.8
g11,2026-12-25,03bf23f,eco,40.8,0.0,14.2,,0,10597.2
g11,2026-12-25,03bf23f,final,40.8,0.0,14.2,,0,10597.2
e4,2026-12-25,d749696,final,60.5,0.0,16.3,,0,10420.2
d8,2026-12-25,4c96dbe,place,49.1,0.0,-8.0,,,9681.5
d8,2026-12-25,4c96dbe,cts,68.6,0.0,10.0,,,10011.5
d8,2026-12-25,4c96dbe,global_route,-9.5,-9.5,2.7,0,,10168.9
d8,2026-12-25,4c96dbe,detail_route,42.1,0.0,6.0,,0,10168.9
d8,2026-12-25,4c96dbe,eco,60.2,0.0,16.8,,0,10489.5
d8,2026-12-25,4c96dbe,final,60.2,0.0,16.8,,0,10489.5
r16,2026-12-25,4c96dbe,place,41.7,0.0,-8.0,,,8611.0
r16,2026-12-25,4c96dbe,cts,65.3,0.0,10.0,,,8981.7
r16,2026-12-25,4c96dbe,global_route,30.7,0.0,6.4,0,,9084.4
r16,2026-12-25,4c96dbe,detail_route,43.1,0.0,9.4,,0,9084.4
r16,2026-12-25,4c96dbe,eco,60.3,0.0,15.5,,0,9374.3
r16,2026-12-25,4c96dbe,final,60.3,0.0,15.5,,0,9374.3
d9,2026-12-25,dd318cc,place,49.1,0.0,-8.0,,,9681.5
d9,2026-12-25,dd318cc,cts,61.9,0.0,10.0,,,9996.6
d9,2026-12-25,dd318cc,global_route,-30.1,-54.3,4.7,1,,10191.6
d9,2026-12-25,dd318cc,detail_route,22.4,0.0,6.8,,0,10191.6
d9,2026-12-25,dd318cc,eco,60.3,0.0,14.6,,0,10366.9
d9,2026-12-25,dd318cc,final,60.3,0.0,14.6,,0,10366.9
e5,2026-12-25,a75c6a6,final,60.2,0.0,16.8,,9,10489.5
g15,2026-12-25,13f36fb,place,15.0,0.0,-8.0,,,9676.6
g15,2026-12-25,13f36fb,cts,25.8,0.0,8.4,,,10052.4
g15,2026-12-25,13f36fb,global_route,27.5,0.0,9.8,4,,10176.0
g15,2026-12-25,13f36fb,detail_route,35.4,0.0,8.9,,0,10176.0
g15,2026-12-25,13f36fb,eco,54.7,0.0,16.5,,0,10367.4
g15,2026-12-25,13f36fb,final,54.7,0.0,16.5,,0,10367.4
e7,2026-12-26,22e9c5c,final,60.3,0.0,14.6,,0,10366.9
e8,2026-12-26,22e9c5c,final,60.3,0.0,14.6,,0,10366.9
g23,2026-12-26,b022aa8,final,52.3,0.0,16.5,,0,
g24,2026-12-26,b022aa8,final,54.6,0.0,16.5,,0,10368.3
g25,2026-12-26,b022aa8,final,54.6,0.0,16.5,4,0,10368.3
r17,2026-12-26,2556d71,place,47.8,0.0,-8.0,,,8602.1
r17,2026-12-26,2556d71,cts,34.0,0.0,10.0,,,8999.1
r17,2026-12-26,2556d71,global_route,30.9,0.0,7.3,0,,9121.2
r17,2026-12-26,2556d71,detail_route,52.5,0.0,7.1,,0,9121.2
r17,2026-12-26,2556d71,eco,60.6,0.0,16.8,,0,9415.8
r17,2026-12-26,2556d71,final,60.6,0.0,16.8,,0,9415.8
d10,2026-12-26,2556d71,place,45.6,0.0,-8.0,,,9541.6
d10,2026-12-26,2556d71,cts,59.6,0.0,10.0,,,9969.9
d10,2026-12-26,2556d71,global_route,38.0,0.0,0.1,1,,10174.9
d10,2026-12-26,2556d71,detail_route,51.1,0.0,7.6,,0,10174.9
d10,2026-12-26,2556d71,eco,64.6,0.0,15.1,,0,10459.4
d10,2026-12-26,2556d71,final,64.6,0.0,15.1,,0,10459.4
r18,2026-12-26,e6c230e,place,60.2,0.0,-8.0,,,8614.1
r18,2026-12-26,e6c230e,cts,13.2,0.0,10.0,,,9082.1
r18,2026-12-26,e6c230e,global_route,21.7,0.0,5.5,0,,9225.2
r18,2026-12-26,e6c230e,detail_route,44.9,0.0,5.3,,0,9225.2
r18,2026-12-26,e6c230e,eco,60.3,0.0,14.2,,0,9385.2
r18,2026-12-26,e6c230e,final,60.3,0.0,14.2,,0,9385.2
d12,2026-12-26,e6c230e,place,45.6,0.0,-8.0,,,9541.6
d12,2026-12-26,e6c230e,cts,22.0,0.0,10.0,,,9973.1
d12,2026-12-26,e6c230e,global_route,9.7,0.0,7.3,0,,10207.1
d12,2026-12-26,e6c230e,detail_route,9.6,0.0,8.5,,0,10207.1
d12,2026-12-26,e6c230e,eco,58.0,0.0,14.6,,0,10510.2
d12,2026-12-26,e6c230e,final,58.0,0.0,14.6,,0,10510.2
r19,2026-12-26,2bf4931,place,40.4,0.0,-8.0,,,8631.0
r19,2026-12-26,2bf4931,cts,76.7,0.0,9.2,,,9003.1
r19,2026-12-26,2bf4931,global_route,28.1,0.0,-1.9,0,,9160.4
r19,2026-12-26,2bf4931,detail_route,51.3,0.0,6.4,,0,9160.4
r19,2026-12-26,2bf4931,eco,59.5,0.0,16.3,,0,9416.4
r19,2026-12-26,2bf4931,final,59.5,0.0,16.3,,0,9416.4
r20,2026-12-26,b7d126a-dirty,place,47.8,0.0,-8.0,,,8602.1
r20,2026-12-26,b7d126a-dirty,cts,48.9,0.0,9.8,,,9022.7
r20,2026-12-26,b7d126a-dirty,global_route,-18.6,-114.9,-3.3,1,,9219.3
r20,2026-12-26,b7d126a-dirty,detail_route,-1.5,-2.9,-1.0,,0,9219.3
r20,2026-12-26,b7d126a-dirty,eco,59.5,0.0,14.0,,0,9474.4
r20,2026-12-26,b7d126a-dirty,final,59.5,0.0,14.0,,0,9474.4
e9,2026-12-26,1ab5d9e,final,48.7,0.0,14.6,,29,10510.2
g28,2026-12-26,2bf4931,place,15.0,0.0,-8.0,,,9676.6
g28,2026-12-26,2bf4931,cts,25.8,0.0,8.4,,,10052.4
g28,2026-12-26,2bf4931,global_route,27.5,0.0,9.8,4,,10176.0
g28,2026-12-26,2bf4931,detail_route,35.4,0.0,8.9,,0,10176.0
g28,2026-12-26,2bf4931,eco,54.9,0.0,16.5,,0,10369.1
g28,2026-12-26,2bf4931,final,54.9,0.0,16.5,,0,10369.1
