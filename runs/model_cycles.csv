lanes,bg,zc,P,W,issue,hazard,bubble,drop,iteration,fill,budget
16,1,2,2,1,316,174,44,31,565,13,
16,1,3,3,1,316,174,44,31,565,13,
16,1,4,4,1,316,174,44,31,565,13,
16,1,5,5,1,316,174,44,31,565,13,
16,1,6,6,1,316,174,44,31,565,13,
16,1,7,7,1,316,174,44,31,565,13,
16,1,8,8,1,316,174,44,31,565,13,
16,1,9,9,1,316,174,44,31,565,13,
16,1,10,10,1,316,174,44,31,565,13,
16,1,11,11,1,316,174,44,31,565,13,
16,1,12,12,1,316,174,44,31,565,13,
16,1,13,13,1,316,174,44,31,565,13,
16,1,14,14,1,316,174,44,31,565,13,
16,1,15,15,1,316,174,44,31,565,13,
16,1,16,16,1,316,174,44,31,565,13,
16,1,18,9,2,632,40,47,31,750,13,
16,1,20,10,2,632,53,37,31,753,13,
16,1,22,11,2,632,29,48,31,740,13,
16,1,24,12,2,632,42,37,31,742,13,
16,1,26,13,2,632,36,33,31,732,13,
16,1,28,14,2,632,28,43,31,734,13,
16,1,30,15,2,632,34,34,31,731,13,
16,1,32,16,2,632,46,39,31,748,13,
16,1,36,12,3,948,23,43,31,1045,13,
16,1,40,10,4,1264,31,49,31,1375,13,
16,1,44,11,4,1264,22,47,31,1364,13,
16,1,48,16,3,948,27,43,31,1049,13,
16,1,52,13,4,1264,12,40,31,1347,13,
16,1,56,14,4,1264,20,45,31,1360,13,
16,1,60,15,4,1264,15,38,31,1348,13,
16,1,64,16,4,1264,22,42,31,1359,13,
16,1,72,12,6,1896,11,67,31,2005,13,
16,1,80,16,5,1580,22,55,31,1688,13,
16,1,88,11,8,2528,18,94,31,2671,13,
16,1,96,16,6,1896,21,65,31,2013,13,
16,1,104,13,8,2528,10,82,31,2651,13,
16,1,112,16,7,2212,16,76,31,2335,13,
16,1,120,15,8,2528,14,90,31,2663,13,
16,1,128,16,8,2528,15,98,31,2672,13,
16,1,144,16,9,2844,14,84,31,2973,13,
16,1,160,16,10,3160,19,88,31,3298,13,
16,1,176,16,11,3476,8,98,31,3613,13,
16,1,192,16,12,3792,13,108,31,3944,13,
16,1,208,16,13,4108,4,114,31,4257,13,
16,1,224,16,14,4424,10,131,31,4596,13,
16,1,240,16,15,4740,9,140,31,4920,13,
16,1,256,16,16,5056,8,143,31,5238,13,
16,1,288,16,18,5688,7,170,31,5896,13,
16,1,320,16,20,6320,12,179,31,6542,13,
16,1,352,16,22,6952,6,182,31,7171,13,
16,1,384,16,24,7584,4,204,31,7823,13,8600
16,2,2,2,1,197,166,31,21,415,13,
16,2,3,3,1,197,166,31,21,415,13,
16,2,4,4,1,197,166,31,21,415,13,
16,2,5,5,1,197,166,31,21,415,13,
16,2,6,6,1,197,166,31,21,415,13,
16,2,7,7,1,197,166,31,21,415,13,
16,2,8,8,1,197,166,31,21,415,13,
16,2,9,9,1,197,166,31,21,415,13,
16,2,10,10,1,197,166,31,21,415,13,
16,2,11,11,1,197,166,31,21,415,13,
16,2,12,12,1,197,166,31,21,415,13,
16,2,13,13,1,197,166,31,21,415,13,
16,2,14,14,1,197,166,31,21,415,13,
16,2,15,15,1,197,166,31,21,415,13,
16,2,16,16,1,197,166,31,21,415,13,
16,2,18,9,2,394,56,45,21,516,13,
16,2,20,10,2,394,73,37,21,525,13,
16,2,22,11,2,394,87,40,21,542,13,
16,2,24,12,2,394,59,38,21,512,13,
16,2,26,13,2,394,79,37,21,531,13,
16,2,28,14,2,394,77,41,21,533,13,
16,2,30,15,2,394,83,36,21,534,13,
16,2,32,16,2,394,80,45,21,540,13,
16,2,36,12,3,591,71,46,21,729,13,
16,2,40,10,4,788,44,45,21,898,13,
16,2,44,11,4,788,44,41,21,894,13,
16,2,48,16,3,591,56,48,21,716,13,
16,2,52,13,4,788,40,50,21,899,13,
16,2,56,14,4,788,36,52,21,897,13,
16,2,60,15,4,788,47,54,21,910,13,
16,2,64,16,4,788,66,61,21,936,13,
16,2,72,12,6,1182,29,68,21,1300,13,
16,2,80,16,5,985,23,50,21,1079,13,
16,2,88,11,8,1576,26,74,21,1697,13,
16,2,96,16,6,1182,24,68,21,1295,13,
16,2,104,13,8,1576,23,70,21,1690,13,
16,2,112,16,7,1379,16,65,21,1481,13,
16,2,120,15,8,1576,26,64,21,1687,13,
16,2,128,16,8,1576,38,74,21,1709,13,
16,2,144,16,9,1773,34,83,21,1911,13,
16,2,160,16,10,1970,14,89,21,2094,13,
16,2,176,16,11,2167,34,102,21,2324,13,
16,2,192,16,12,2364,20,109,21,2514,13,
16,2,208,16,13,2561,13,130,21,2725,13,
16,2,224,16,14,2758,8,134,21,2921,13,
16,2,240,16,15,2955,10,141,21,3127,13,
16,2,256,16,16,3152,18,159,21,3350,13,
16,2,288,16,18,3546,15,161,21,3743,13,
16,2,320,16,20,3940,6,181,21,4148,13,
16,2,352,16,22,4334,20,206,21,4581,13,
16,2,384,16,24,4728,17,254,21,5020,13,
24,1,2,2,1,316,174,44,31,565,13,
24,1,3,3,1,316,174,44,31,565,13,
24,1,4,4,1,316,174,44,31,565,13,
24,1,5,5,1,316,174,44,31,565,13,
24,1,6,6,1,316,174,44,31,565,13,
24,1,7,7,1,316,174,44,31,565,13,
24,1,8,8,1,316,174,44,31,565,13,
24,1,9,9,1,316,174,44,31,565,13,
24,1,10,10,1,316,174,44,31,565,13,
24,1,11,11,1,316,174,44,31,565,13,
24,1,12,12,1,316,174,44,31,565,13,
24,1,13,13,1,316,174,44,31,565,13,
24,1,14,14,1,316,174,44,31,565,13,
24,1,15,15,1,316,174,44,31,565,13,
24,1,16,16,1,316,174,44,31,565,13,
24,1,18,18,1,316,174,44,31,565,13,
24,1,20,20,1,316,174,44,31,565,13,
24,1,22,22,1,316,174,44,31,565,13,
24,1,24,24,1,316,174,44,31,565,13,
24,1,26,13,2,632,36,33,31,732,13,
24,1,28,14,2,632,28,43,31,734,13,
24,1,30,15,2,632,34,34,31,731,13,
24,1,32,16,2,632,46,39,31,748,13,
24,1,36,18,2,632,40,47,31,750,13,
24,1,40,20,2,632,53,37,31,753,13,
24,1,44,22,2,632,29,48,31,740,13,
24,1,48,24,2,632,42,37,31,742,13,
24,1,52,13,4,1264,12,40,31,1347,13,
24,1,56,14,4,1264,20,45,31,1360,13,
24,1,60,20,3,948,23,39,31,1041,13,
24,1,64,16,4,1264,22,42,31,1359,13,
24,1,72,24,3,948,23,43,31,1045,13,
24,1,80,20,4,1264,31,49,31,1375,13,
24,1,88,22,4,1264,22,47,31,1364,13,
24,1,96,24,4,1264,27,53,31,1375,13,
24,1,104,13,8,2528,10,82,31,2651,13,
24,1,112,16,7,2212,16,76,31,2335,13,
24,1,120,24,5,1580,26,54,31,1691,13,
24,1,128,16,8,2528,15,98,31,2672,13,
24,1,144,24,6,1896,11,67,31,2005,13,
24,1,160,20,8,2528,19,98,31,2676,13,
24,1,176,22,8,2528,18,94,31,2671,13,
24,1,192,24,8,2528,14,92,31,2665,13,
24,1,208,16,13,4108,4,114,31,4257,13,
24,1,224,16,14,4424,10,131,31,4596,13,
24,1,240,24,10,3160,14,100,31,3305,13,
24,1,256,16,16,5056,8,143,31,5238,13,
24,1,288,24,12,3792,10,113,31,3946,13,
24,1,320,20,16,5056,8,144,31,5239,13,
24,1,352,22,16,5056,13,144,31,5244,13,
24,1,384,24,16,5056,13,143,31,5243,13,5733
24,2,2,2,1,197,166,31,21,415,13,
24,2,3,3,1,197,166,31,21,415,13,
24,2,4,4,1,197,166,31,21,415,13,
24,2,5,5,1,197,166,31,21,415,13,
24,2,6,6,1,197,166,31,21,415,13,
24,2,7,7,1,197,166,31,21,415,13,
24,2,8,8,1,197,166,31,21,415,13,
24,2,9,9,1,197,166,31,21,415,13,
24,2,10,10,1,197,166,31,21,415,13,
24,2,11,11,1,197,166,31,21,415,13,
24,2,12,12,1,197,166,31,21,415,13,
24,2,13,13,1,197,166,31,21,415,13,
24,2,14,14,1,197,166,31,21,415,13,
24,2,15,15,1,197,166,31,21,415,13,
24,2,16,16,1,197,166,31,21,415,13,
24,2,18,18,1,197,166,31,21,415,13,
24,2,20,20,1,197,166,31,21,415,13,
24,2,22,22,1,197,166,31,21,415,13,
24,2,24,24,1,197,166,31,21,415,13,
24,2,26,13,2,394,79,37,21,531,13,
24,2,28,14,2,394,77,41,21,533,13,
24,2,30,15,2,394,83,36,21,534,13,
24,2,32,16,2,394,80,45,21,540,13,
24,2,36,18,2,394,56,45,21,516,13,
24,2,40,20,2,394,73,37,21,525,13,
24,2,44,22,2,394,87,40,21,542,13,
24,2,48,24,2,394,59,38,21,512,13,
24,2,52,13,4,788,40,50,21,899,13,
24,2,56,14,4,788,36,52,21,897,13,
24,2,60,20,3,591,55,51,21,718,13,
24,2,64,16,4,788,66,61,21,936,13,
24,2,72,24,3,591,71,46,21,729,13,
24,2,80,20,4,788,44,45,21,898,13,
24,2,88,22,4,788,44,41,21,894,13,
24,2,96,24,4,788,40,45,21,894,13,
24,2,104,13,8,1576,23,70,21,1690,13,
24,2,112,16,7,1379,16,65,21,1481,13,
24,2,120,24,5,985,31,44,21,1081,13,
24,2,128,16,8,1576,38,74,21,1709,13,
24,2,144,24,6,1182,29,68,21,1300,13,
24,2,160,20,8,1576,23,65,21,1685,13,
24,2,176,22,8,1576,26,74,21,1697,13,
24,2,192,24,8,1576,25,79,21,1701,13,
24,2,208,16,13,2561,13,130,21,2725,13,
24,2,224,16,14,2758,8,134,21,2921,13,
24,2,240,24,10,1970,12,94,21,2097,13,
24,2,256,16,16,3152,18,159,21,3350,13,
24,2,288,24,12,2364,15,107,21,2507,13,
24,2,320,20,16,3152,12,159,21,3344,13,
24,2,352,22,16,3152,14,162,21,3349,13,
24,2,384,24,16,3152,5,152,21,3330,13,
32,1,2,2,1,316,174,44,31,565,13,
32,1,3,3,1,316,174,44,31,565,13,
32,1,4,4,1,316,174,44,31,565,13,
32,1,5,5,1,316,174,44,31,565,13,
32,1,6,6,1,316,174,44,31,565,13,
32,1,7,7,1,316,174,44,31,565,13,
32,1,8,8,1,316,174,44,31,565,13,
32,1,9,9,1,316,174,44,31,565,13,
32,1,10,10,1,316,174,44,31,565,13,
32,1,11,11,1,316,174,44,31,565,13,
32,1,12,12,1,316,174,44,31,565,13,
32,1,13,13,1,316,174,44,31,565,13,
32,1,14,14,1,316,174,44,31,565,13,
32,1,15,15,1,316,174,44,31,565,13,
32,1,16,16,1,316,174,44,31,565,13,
32,1,18,18,1,316,174,44,31,565,13,
32,1,20,20,1,316,174,44,31,565,13,
32,1,22,22,1,316,174,44,31,565,13,
32,1,24,24,1,316,174,44,31,565,13,
32,1,26,26,1,316,174,44,31,565,13,
32,1,28,28,1,316,174,44,31,565,13,
32,1,30,30,1,316,174,44,31,565,13,
32,1,32,32,1,316,174,44,31,565,13,
32,1,36,18,2,632,40,47,31,750,13,
32,1,40,20,2,632,53,37,31,753,13,
32,1,44,22,2,632,29,48,31,740,13,
32,1,48,24,2,632,42,37,31,742,13,
32,1,52,26,2,632,36,33,31,732,13,
32,1,56,28,2,632,28,43,31,734,13,
32,1,60,30,2,632,34,34,31,731,13,
32,1,64,32,2,632,46,39,31,748,13,
32,1,72,24,3,948,23,43,31,1045,13,
32,1,80,20,4,1264,31,49,31,1375,13,
32,1,88,22,4,1264,22,47,31,1364,13,
32,1,96,32,3,948,27,43,31,1049,13,
32,1,104,26,4,1264,12,40,31,1347,13,
32,1,112,28,4,1264,20,45,31,1360,13,
32,1,120,30,4,1264,15,38,31,1348,13,
32,1,128,32,4,1264,22,42,31,1359,13,
32,1,144,24,6,1896,11,67,31,2005,13,
32,1,160,32,5,1580,22,55,31,1688,13,
32,1,176,22,8,2528,18,94,31,2671,13,
32,1,192,32,6,1896,21,65,31,2013,13,
32,1,208,26,8,2528,10,82,31,2651,13,
32,1,224,32,7,2212,16,76,31,2335,13,
32,1,240,30,8,2528,14,90,31,2663,13,
32,1,256,32,8,2528,15,98,31,2672,13,
32,1,288,32,9,2844,14,84,31,2973,13,
32,1,320,32,10,3160,19,88,31,3298,13,
32,1,352,32,11,3476,8,98,31,3613,13,
32,1,384,32,12,3792,13,108,31,3944,13,4300
32,2,2,2,1,197,166,31,21,415,13,
32,2,3,3,1,197,166,31,21,415,13,
32,2,4,4,1,197,166,31,21,415,13,
32,2,5,5,1,197,166,31,21,415,13,
32,2,6,6,1,197,166,31,21,415,13,
32,2,7,7,1,197,166,31,21,415,13,
32,2,8,8,1,197,166,31,21,415,13,
32,2,9,9,1,197,166,31,21,415,13,
32,2,10,10,1,197,166,31,21,415,13,
32,2,11,11,1,197,166,31,21,415,13,
32,2,12,12,1,197,166,31,21,415,13,
32,2,13,13,1,197,166,31,21,415,13,
32,2,14,14,1,197,166,31,21,415,13,
32,2,15,15,1,197,166,31,21,415,13,
32,2,16,16,1,197,166,31,21,415,13,
32,2,18,18,1,197,166,31,21,415,13,
32,2,20,20,1,197,166,31,21,415,13,
32,2,22,22,1,197,166,31,21,415,13,
32,2,24,24,1,197,166,31,21,415,13,
32,2,26,26,1,197,166,31,21,415,13,
32,2,28,28,1,197,166,31,21,415,13,
32,2,30,30,1,197,166,31,21,415,13,
32,2,32,32,1,197,166,31,21,415,13,
32,2,36,18,2,394,56,45,21,516,13,
32,2,40,20,2,394,73,37,21,525,13,
32,2,44,22,2,394,87,40,21,542,13,
32,2,48,24,2,394,59,38,21,512,13,
32,2,52,26,2,394,79,37,21,531,13,
32,2,56,28,2,394,77,41,21,533,13,
32,2,60,30,2,394,83,36,21,534,13,
32,2,64,32,2,394,80,45,21,540,13,
32,2,72,24,3,591,71,46,21,729,13,
32,2,80,20,4,788,44,45,21,898,13,
32,2,88,22,4,788,44,41,21,894,13,
32,2,96,32,3,591,56,48,21,716,13,
32,2,104,26,4,788,40,50,21,899,13,
32,2,112,28,4,788,36,52,21,897,13,
32,2,120,30,4,788,47,54,21,910,13,
32,2,128,32,4,788,66,61,21,936,13,
32,2,144,24,6,1182,29,68,21,1300,13,
32,2,160,32,5,985,23,50,21,1079,13,
32,2,176,22,8,1576,26,74,21,1697,13,
32,2,192,32,6,1182,24,68,21,1295,13,
32,2,208,26,8,1576,23,70,21,1690,13,
32,2,224,32,7,1379,16,65,21,1481,13,
32,2,240,30,8,1576,26,64,21,1687,13,
32,2,256,32,8,1576,38,74,21,1709,13,
32,2,288,32,9,1773,34,83,21,1911,13,
32,2,320,32,10,1970,14,89,21,2094,13,
32,2,352,32,11,2167,34,102,21,2324,13,
32,2,384,32,12,2364,20,109,21,2514,13,
