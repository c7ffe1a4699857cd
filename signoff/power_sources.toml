# Feed points of the supply straps, written by flow/power.tcl
[power]
sources.VDD = [["met5", 1.000, 1425.280], ["met5", 2297.620, 1425.280], ["met5", 1.000, 1398.080], ["met5", 2297.620, 1398.080], ["met5", 1.000, 1370.880], ["met5", 2297.620, 1370.880], ["met5", 1.000, 1343.680], ["met5", 2297.620, 1343.680], ["met5", 1.000, 1316.480], ["met5", 2297.620, 1316.480], ["met5", 1.000, 1289.280], ["met5", 2297.620, 1289.280], ["met5", 1.000, 1262.080], ["met5", 2297.620, 1262.080], ["met5", 1.000, 1234.880], ["met5", 2297.620, 1234.880], ["met5", 1.000, 1207.680], ["met5", 2297.620, 1207.680], ["met5", 1.000, 1180.480], ["met5", 2297.620, 1180.480], ["met5", 1.000, 1153.280], ["met5", 2297.620, 1153.280], ["met5", 1.000, 1126.080], ["met5", 2297.620, 1126.080], ["met5", 1.000, 1098.880], ["met5", 2297.620, 1098.880], ["met5", 1.000, 1071.680], ["met5", 2297.620, 1071.680], ["met5", 1.000, 1044.480], ["met5", 2297.620, 1044.480], ["met5", 1.000, 1017.280], ["met5", 2297.620, 1017.280], ["met5", 1.000, 990.080], ["met5", 2297.620, 990.080], ["met5", 1.000, 962.880], ["met5", 2297.620, 962.880], ["met5", 1.000, 935.680], ["met5", 2297.620, 935.680], ["met5", 1.000, 908.480], ["met5", 2297.620, 908.480], ["met5", 1.000, 881.280], ["met5", 2297.620, 881.280], ["met5", 1.000, 854.080], ["met5", 2297.620, 854.080], ["met5", 1.000, 826.880], ["met5", 2297.620, 826.880], ["met5", 1.000, 799.680], ["met5", 2297.620, 799.680], ["met5", 1.000, 772.480], ["met5", 2297.620, 772.480], ["met5", 1.000, 745.280], ["met5", 2297.620, 745.280], ["met5", 1.000, 718.080], ["met5", 2297.620, 718.080], ["met5", 1.000, 690.880], ["met5", 2297.620, 690.880], ["met5", 1.000, 663.680], ["met5", 2297.620, 663.680], ["met5", 1.000, 636.480], ["met5", 2297.620, 636.480], ["met5", 1.000, 609.280], ["met5", 2297.620, 609.280], ["met5", 1.000, 582.080], ["met5", 2297.620, 582.080], ["met5", 1.000, 554.880], ["met5", 2297.620, 554.880], ["met5", 1.000, 527.680], ["met5", 2297.620, 527.680], ["met5", 1.000, 500.480], ["met5", 2297.620, 500.480], ["met5", 1.000, 473.280], ["met5", 2297.620, 473.280], ["met5", 1.000, 446.080], ["met5", 2297.620, 446.080], ["met5", 1.000, 418.880], ["met5", 2297.620, 418.880], ["met5", 1.000, 391.680], ["met5", 2297.620, 391.680], ["met5", 1.000, 364.480], ["met5", 2297.620, 364.480], ["met5", 1.000, 337.280], ["met5", 2297.620, 337.280], ["met5", 1.000, 310.080], ["met5", 2297.620, 310.080], ["met5", 1.000, 282.880], ["met5", 2297.620, 282.880], ["met5", 1.000, 255.680], ["met5", 2297.620, 255.680], ["met5", 1.000, 228.480], ["met5", 2297.620, 228.480], ["met5", 1.000, 201.280], ["met5", 2297.620, 201.280], ["met5", 1.000, 174.080], ["met5", 2297.620, 174.080], ["met5", 1.000, 146.880], ["met5", 2297.620, 146.880], ["met5", 1.000, 119.680], ["met5", 2297.620, 119.680], ["met5", 1.000, 92.480], ["met5", 2297.620, 92.480], ["met5", 1.000, 65.280], ["met5", 2297.620, 65.280], ["met5", 1.000, 38.080], ["met5", 2297.620, 38.080]]
sources.VSS = [["met5", 1.000, 1411.680], ["met5", 2297.620, 1411.680], ["met5", 1.000, 1384.480], ["met5", 2297.620, 1384.480], ["met5", 1.000, 1357.280], ["met5", 2297.620, 1357.280], ["met5", 1.000, 1330.080], ["met5", 2297.620, 1330.080], ["met5", 1.000, 1302.880], ["met5", 2297.620, 1302.880], ["met5", 1.000, 1275.680], ["met5", 2297.620, 1275.680], ["met5", 1.000, 1248.480], ["met5", 2297.620, 1248.480], ["met5", 1.000, 1221.280], ["met5", 2297.620, 1221.280], ["met5", 1.000, 1194.080], ["met5", 2297.620, 1194.080], ["met5", 1.000, 1166.880], ["met5", 2297.620, 1166.880], ["met5", 1.000, 1139.680], ["met5", 2297.620, 1139.680], ["met5", 1.000, 1112.480], ["met5", 2297.620, 1112.480], ["met5", 1.000, 1085.280], ["met5", 2297.620, 1085.280], ["met5", 1.000, 1058.080], ["met5", 2297.620, 1058.080], ["met5", 1.000, 1030.880], ["met5", 2297.620, 1030.880], ["met5", 1.000, 1003.680], ["met5", 2297.620, 1003.680], ["met5", 1.000, 976.480], ["met5", 2297.620, 976.480], ["met5", 1.000, 949.280], ["met5", 2297.620, 949.280], ["met5", 1.000, 922.080], ["met5", 2297.620, 922.080], ["met5", 1.000, 894.880], ["met5", 2297.620, 894.880], ["met5", 1.000, 867.680], ["met5", 2297.620, 867.680], ["met5", 1.000, 840.480], ["met5", 2297.620, 840.480], ["met5", 1.000, 813.280], ["met5", 2297.620, 813.280], ["met5", 1.000, 786.080], ["met5", 2297.620, 786.080], ["met5", 1.000, 758.880], ["met5", 2297.620, 758.880], ["met5", 1.000, 731.680], ["met5", 2297.620, 731.680], ["met5", 1.000, 704.480], ["met5", 2297.620, 704.480], ["met5", 1.000, 677.280], ["met5", 2297.620, 677.280], ["met5", 1.000, 650.080], ["met5", 2297.620, 650.080], ["met5", 1.000, 622.880], ["met5", 2297.620, 622.880], ["met5", 1.000, 595.680], ["met5", 2297.620, 595.680], ["met5", 1.000, 568.480], ["met5", 2297.620, 568.480], ["met5", 1.000, 541.280], ["met5", 2297.620, 541.280], ["met5", 1.000, 514.080], ["met5", 2297.620, 514.080], ["met5", 1.000, 486.880], ["met5", 2297.620, 486.880], ["met5", 1.000, 459.680], ["met5", 2297.620, 459.680], ["met5", 1.000, 432.480], ["met5", 2297.620, 432.480], ["met5", 1.000, 405.280], ["met5", 2297.620, 405.280], ["met5", 1.000, 378.080], ["met5", 2297.620, 378.080], ["met5", 1.000, 350.880], ["met5", 2297.620, 350.880], ["met5", 1.000, 323.680], ["met5", 2297.620, 323.680], ["met5", 1.000, 296.480], ["met5", 2297.620, 296.480], ["met5", 1.000, 269.280], ["met5", 2297.620, 269.280], ["met5", 1.000, 242.080], ["met5", 2297.620, 242.080], ["met5", 1.000, 214.880], ["met5", 2297.620, 214.880], ["met5", 1.000, 187.680], ["met5", 2297.620, 187.680], ["met5", 1.000, 160.480], ["met5", 2297.620, 160.480], ["met5", 1.000, 133.280], ["met5", 2297.620, 133.280], ["met5", 1.000, 106.080], ["met5", 2297.620, 106.080], ["met5", 1.000, 78.880], ["met5", 2297.620, 78.880], ["met5", 1.000, 51.680], ["met5", 2297.620, 51.680], ["met5", 1.000, 24.480], ["met5", 2297.620, 24.480]]
