run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,cells
strip-00,-,corner_strip,placed,-,-,-,-,-,-,-,-
strip-01,c4145b0,corner_strip,placed,1.236,0.000,-0.175,0,-,357304,52.9,21966
strip-02,18944b1,corner_strip,placed,0.684,0.000,-0.217,-,-,348659,52.9,20758
strip-03,93db4b5,corner_strip,placed,1.017,0.000,-0.198,0,-,348347,52.4,20687
strip-04,6bc6e1f,corner_strip,placed,1.093,0.000,-0.134,0,-,348510,52.4,20688
top-01,696a9e4,corner_detector,placed,1.054,0.000,-0.007,-,-,288816,54.1,13023
top-02,6a9fadb,corner_detector,placed,1.060,0.000,-0.035,-,-,287827,54.1,12784
top-03,39b13ce,corner_detector,placed,1.060,0.000,-0.035,-,-,287827,54.1,12784
top-05,c8063b0,corner_detector,placed,0.941,0.000,-0.080,-,-,291215,54.2,12939
strip-05,0fcf036,corner_strip,final,1.232,0.000,0.094,0,0,362107,53.2,21700
strip-06,84e764c,corner_strip,final,1.223,0.000,0.050,0,0,361205,53.2,21666
strip-07,d96286e,corner_strip,final,1.274,0.000,0.088,0,0,363981,53.3,21691
top-06,322abc2,corner_detector,cts,0.881,0.000,0.053,-,-,321191,55.7,14076
top-07,8c7492d,corner_detector,grt,0.257,0.000,-0.142,13461,-,325701,55.9,14833
top-08,03806f3,corner_detector,routed,0.261,0.000,0.061,66,0,327853,56.0,14905
top-09,58c9501,corner_detector,final,0.180,0.000,0.056,8,0,341319,56.6,16677
top-10,58c9501,corner_detector,signoff,0.180,0.000,0.056,-,-,341319,56.6,16677
strip-08,48ca38f,corner_strip,signoff,1.285,0.000,0.081,-,0,363981,53.3,21691
top-11,bfaebf0,corner_detector,signoff,0.179,0.000,0.056,-,0,341319,56.6,16677
strip-09,8b3e6e0,corner_strip,signoff,1.285,0.000,0.081,-,0,363981,53.3,21691
top-12,77b09c0,corner_detector,signoff,0.179,0.000,0.056,-,0,341319,56.6,16677
strip-10,22c00c3,corner_strip,signoff,1.285,0.000,0.081,-,0,363981,53.3,21691
top-13,378edf8,corner_detector,signoff,0.179,0.000,0.056,-,0,341319,56.6,16677
strip-11,3f267de,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
top-14,3f267de,corner_detector,signoff,0.558,0.000,0.025,-,0,349506,57.0,16970
top-15,711b4e9,corner_detector,signoff,0.631,0.000,-0.015,-,0,340735,56.6,16660
top-16,803a712,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
strip-12,a0d1ea1,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
top-17,e486897,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-1,5fa3767,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-1,5fa3767,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-2,64e5de1,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-2,64e5de1,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
eco-01,-,corner_detector,eco,0.664,0.000,0.177,-,0,-,-,-
eco-02,-,corner_detector,eco,-0.012,-0.012,0.219,-,0,355189,-,17488
eco-03,-,corner_detector,eco,-1.291,-6.673,0.219,-,0,-,-,-
eco-04,-,corner_detector,eco,-1.589,-4.519,0.219,-,0,-,-,-
eco-05,-,corner_detector,eco,-0.862,-4.980,0.132,-,0,-,-,-
eco-06,06d858b,corner_detector,signoff,0.687,0.000,0.046,-,0,356395,-,17510
eco-07,a7b99f3,corner_detector,signoff,0.687,0.000,0.068,-,0,355405,-,17423
release-3,388ae67,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-3,388ae67,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-3,388ae67,corner_detector_eco,signoff,0.687,0.000,0.068,-,0,355405,-,17423
eco-08,96a162f,corner_detector,signoff,0.687,0.000,0.080,-,0,355405,-,17423
eco-09,6edaf54,corner_detector,signoff,0.687,0.000,0.080,-,0,355405,-,17423
release-4,dede947,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-4,dede947,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-4,dede947,corner_detector_eco,signoff,0.687,0.000,0.080,-,0,355405,-,17423
eco-10,2e52049,corner_detector,signoff,0.687,0.000,0.080,-,0,355405,-,17423
release-5,3725d56,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-5,3725d56,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-5,3725d56,corner_detector_eco,signoff,0.687,0.000,0.080,-,0,355405,-,17423
g125-strip,063dbf3,corner_strip_125,signoff,0.457,0.000,0.094,-,0,363715,53.3,21817
g125-01,-,corner_detector_125,routed,-0.068,-0.536,0.041,-,-,354243,-,17224
g125-02,-,corner_detector_125,routed,-0.285,-4.219,0.042,-,-,-,-,-
g125-03,063dbf3,corner_detector_125,routed,0.245,0.000,0.048,206,-,372313,-,18601
g125-03,063dbf3,corner_detector_125,signoff,0.308,0.000,0.048,-,0,372313,58.1,18601
release-6,0436d96,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-6,0436d96,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-6,0436d96,corner_detector_eco,signoff,0.687,0.000,0.080,-,0,355405,-,17423
release-6,0436d96,corner_strip_125,signoff,0.457,0.000,0.094,-,0,363715,53.3,21817
release-6,0436d96,corner_detector_125,signoff,0.308,0.000,0.048,-,0,372313,58.1,18601
r13-strip-01,-,corner_strip_1_3,grt,-,-,-,70,-,-,-,-
r13-strip-02,bc8ae13,corner_strip_1_3,routed,0.464,0.000,0.293,39,-,375688,54.0,22568
r13-strip-02,bc8ae13,corner_strip_1_3,signoff,0.504,0.000,0.117,-,0,375690,54.0,22568
r13-strip-03,-,corner_strip_1_3,grt,-,-,-,564,-,-,-,-
r13-strip-04,-,corner_strip_1_3,routed,0.340,0.000,0.275,156,-,-,-,-
r13-top-01,-,corner_detector_1_3,routed,0.275,0.000,0.165,63,-,382668,-,-
r13-top-02,-,corner_detector_1_3,grt,-,-,-,5465,-,-,-,-
r13-top-03,-,corner_detector_1_3,routed,0.115,0.000,0.128,138,-,390798,-,19606
r13-top-04,-,corner_detector_1_3,grt,0.490,0.000,0.142,302,-,-,-,-
r13-top-05,-,corner_detector_1_3,routed,0.413,0.000,0.170,36,-,385591,-,19171
r13-top-06,-,corner_detector_1_3,grt,-,-,-,-,-,-,-,-
r13-top-07,-,corner_detector_1_3,routed,-0.426,-2.234,0.247,34,-,377176,-,18856
r13-top-08,-,corner_detector_1_3,grt,-,-,-,-,-,-,-,-
r13-top-09,-,corner_detector_1_3,grt,-,-,-,519,-,-,-,-
r13-top-10,-,corner_detector_1_3,routed,0.413,0.000,0.170,36,-,385591,-,19171
r13-top-11,-,corner_detector_1_3,routed,0.395,0.000,0.158,36,-,387275,-,19333
r13-top-12,-,corner_detector_1_3,routed,0.408,0.000,0.260,36,-,386502,-,19306
r13-top-13,-,corner_detector_1_3,grt,0.504,0.000,0.139,20,-,-,-,-
r13-top-14,-,corner_detector_1_3,grt,0.531,0.000,0.157,558,-,-,-,-
r13-top-15,-,corner_detector_1_3,routed,0.323,0.000,0.172,20,-,383397,-,19539
r13-top-16,bc8ae13,corner_detector_1_3,routed,0.323,0.000,0.172,20,-,383395,58.6,19539
r13-top-16,bc8ae13,corner_detector_1_3,signoff,0.341,0.000,0.086,-,0,383400,58.6,19539
release-7,7ff19df,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-7,7ff19df,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-7,7ff19df,corner_detector_eco,signoff,0.687,0.000,0.080,-,0,355405,-,17423
release-7,7ff19df,corner_strip_125,signoff,0.457,0.000,0.094,-,0,363715,53.3,21817
release-7,7ff19df,corner_detector_125,signoff,0.308,0.000,0.048,-,0,372313,58.1,18601
release-7,7ff19df,corner_strip_1_3,signoff,0.504,0.000,0.117,-,0,375690,54.0,22568
release-7,7ff19df,corner_detector_1_3,signoff,0.341,0.000,0.086,-,0,383400,58.6,19539
r14-try-01,-,corner_detector_1_4,eco,-1.377,-4.210,-0.025,-,-,383395,-,19539
r14-try-02,-,corner_detector_1_4,eco,-4.507,-48.950,-0.054,-,-,383395,-,19539
r14-try-03,-,corner_detector_1_4,eco,-0.535,-0.756,-0.007,-,-,383395,-,19539
r14-try-04,-,corner_detector_1_4,eco,0.341,0.000,0.040,-,-,383395,-,19539
r14-01,48af9ee,corner_detector_1_4,signoff,0.341,0.000,0.040,-,0,383395,58.6,19539
release-8,715583a,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-8,715583a,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,56.7,16798
release-8,715583a,corner_detector_eco,signoff,0.687,0.000,0.080,-,0,355405,-,17423
release-8,715583a,corner_strip_125,signoff,0.457,0.000,0.094,-,0,363715,53.3,21817
release-8,715583a,corner_detector_125,signoff,0.308,0.000,0.048,-,0,372313,58.1,18601
release-8,715583a,corner_strip_1_3,signoff,0.504,0.000,0.117,-,0,375690,54.0,22568
release-8,715583a,corner_detector_1_3,signoff,0.341,0.000,0.086,-,0,383400,58.6,19539
release-8,715583a,corner_detector_1_4,signoff,0.341,0.000,0.040,-,0,383395,58.6,19539
r141-strip-01,-,corner_strip_1_4_1,final,0.416,0.000,0.094,-,-,412377,56.0,24315
r141-strip-02,c0d22a8,corner_strip_1_4_1,signoff,0.496,0.000,0.112,149,0,428233,56.9,24533
r141-top-01,-,corner_detector_1_4_1,5_1_grt,-,-,-,failed,-,-,-,-
r141-top-02,-,corner_detector_1_4_1,5_1_grt,-,-,-,failed,-,-,-,-
r141-top-03,-,corner_detector_1_4_1,6_final,-0.230,-,-,-,-,-,-,-
r141-top-04,-,corner_detector_1_4_1,6_final,-0.330,-,-,-,-,-,-,-
r141-top-05,-,corner_detector_1_4_1,signoff_slack,-1.654,-,0.037,-,-,-,-,-
r141-top-06,-,corner_detector_1_4_1,7_eco,-3.274,-,0.144,-,-,-,-,-
r141-top-07,-,corner_detector_1_4_1,signoff_slack,-0.762,-,0.048,-,-,-,-,-
r141-top-08,-,corner_detector_1_4_1,5_1_grt,-,-,-,failed,-,-,-,-
r141-top-09,-,corner_detector_1_4_1,signoff_slack,-0.007,-,-,-,-,-,-,-
r141-top-10,-,corner_detector_1_4_1,signoff_slack,-0.006,-,0.045,-,-,-,-,-
r141-top-11,-,corner_detector_1_4_1,signoff_slack,-0.093,-,0.042,-,-,-,-,-
r141-top-12,-,corner_detector_1_4_1,signoff_slack,0.052,0.000,0.044,71,-,382310,58.4,18849
r141-top-13,ce529f2,corner_detector_1_4_1,signoff,0.006,0.000,0.043,71,0,382318,58.4,18850
release-10,c8cfb71,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-10,c8cfb71,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,-,16798
release-10,c8cfb71,corner_strip_125,signoff,0.457,0.000,0.094,-,0,363715,53.3,21817
release-10,c8cfb71,corner_detector_125,signoff,0.308,0.000,0.048,-,0,372313,-,18601
release-10,c8cfb71,corner_strip_1_3,signoff,0.504,0.000,0.117,-,0,375688,54.0,22568
release-10,c8cfb71,corner_detector_1_3,signoff,0.341,0.000,0.086,-,0,383395,-,19539
release-10,c8cfb71,corner_strip_1_4_1,signoff,0.496,0.000,0.112,-,0,428233,56.9,24533
release-11,4895d38,corner_strip,signoff,1.152,0.000,0.094,-,0,363715,53.3,21817
release-11,4895d38,corner_detector,signoff,0.687,0.000,0.080,-,0,342339,-,16798
release-11,4895d38,corner_strip_125,signoff,0.457,0.000,0.094,-,0,363715,53.3,21817
release-11,4895d38,corner_detector_125,signoff,0.308,0.000,0.048,-,0,372313,-,18601
release-11,4895d38,corner_strip_1_3,signoff,0.504,0.000,0.117,-,0,375688,54.0,22568
release-11,4895d38,corner_detector_1_3,signoff,0.341,0.000,0.086,-,0,383395,-,19539
release-11,4895d38,corner_strip_1_4_1,signoff,0.496,0.000,0.112,-,0,428233,56.9,24533
release-11,4895d38,corner_detector_1_4_1,signoff,0.006,0.000,0.043,-,0,382318,-,18850
