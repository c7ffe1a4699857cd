# Feed points of the supply straps, written by flow/power.tcl
[power]
sources.VDD = [["met5", 1.000, 1316.480], ["met5", 2126.960, 1316.480], ["met5", 1.000, 1289.280], ["met5", 2126.960, 1289.280], ["met5", 1.000, 1262.080], ["met5", 2126.960, 1262.080], ["met5", 1.000, 1234.880], ["met5", 2126.960, 1234.880], ["met5", 1.000, 1207.680], ["met5", 2126.960, 1207.680], ["met5", 1.000, 1180.480], ["met5", 2126.960, 1180.480], ["met5", 1.000, 1153.280], ["met5", 2126.960, 1153.280], ["met5", 1.000, 1126.080], ["met5", 2126.960, 1126.080], ["met5", 1.000, 1098.880], ["met5", 2126.960, 1098.880], ["met5", 1.000, 1071.680], ["met5", 2126.960, 1071.680], ["met5", 1.000, 1044.480], ["met5", 2126.960, 1044.480], ["met5", 1.000, 1017.280], ["met5", 2126.960, 1017.280], ["met5", 1.000, 990.080], ["met5", 2126.960, 990.080], ["met5", 1.000, 962.880], ["met5", 2126.960, 962.880], ["met5", 1.000, 935.680], ["met5", 2126.960, 935.680], ["met5", 1.000, 908.480], ["met5", 2126.960, 908.480], ["met5", 1.000, 881.280], ["met5", 2126.960, 881.280], ["met5", 1.000, 854.080], ["met5", 2126.960, 854.080], ["met5", 1.000, 826.880], ["met5", 2126.960, 826.880], ["met5", 1.000, 799.680], ["met5", 2126.960, 799.680], ["met5", 1.000, 772.480], ["met5", 2126.960, 772.480], ["met5", 1.000, 745.280], ["met5", 2126.960, 745.280], ["met5", 1.000, 718.080], ["met5", 2126.960, 718.080], ["met5", 1.000, 690.880], ["met5", 2126.960, 690.880], ["met5", 1.000, 663.680], ["met5", 2126.960, 663.680], ["met5", 1.000, 636.480], ["met5", 2126.960, 636.480], ["met5", 1.000, 609.280], ["met5", 2126.960, 609.280], ["met5", 1.000, 582.080], ["met5", 2126.960, 582.080], ["met5", 1.000, 554.880], ["met5", 2126.960, 554.880], ["met5", 1.000, 527.680], ["met5", 2126.960, 527.680], ["met5", 1.000, 500.480], ["met5", 2126.960, 500.480], ["met5", 1.000, 473.280], ["met5", 2126.960, 473.280], ["met5", 1.000, 446.080], ["met5", 2126.960, 446.080], ["met5", 1.000, 418.880], ["met5", 2126.960, 418.880], ["met5", 1.000, 391.680], ["met5", 2126.960, 391.680], ["met5", 1.000, 364.480], ["met5", 2126.960, 364.480], ["met5", 1.000, 337.280], ["met5", 2126.960, 337.280], ["met5", 1.000, 310.080], ["met5", 2126.960, 310.080], ["met5", 1.000, 282.880], ["met5", 2126.960, 282.880], ["met5", 1.000, 255.680], ["met5", 2126.960, 255.680], ["met5", 1.000, 228.480], ["met5", 2126.960, 228.480], ["met5", 1.000, 201.280], ["met5", 2126.960, 201.280], ["met5", 1.000, 174.080], ["met5", 2126.960, 174.080], ["met5", 1.000, 146.880], ["met5", 2126.960, 146.880], ["met5", 1.000, 119.680], ["met5", 2126.960, 119.680], ["met5", 1.000, 92.480], ["met5", 2126.960, 92.480], ["met5", 1.000, 65.280], ["met5", 2126.960, 65.280], ["met5", 1.000, 38.080], ["met5", 2126.960, 38.080]]
sources.VSS = [["met5", 1.000, 1330.080], ["met5", 2126.960, 1330.080], ["met5", 1.000, 1302.880], ["met5", 2126.960, 1302.880], ["met5", 1.000, 1275.680], ["met5", 2126.960, 1275.680], ["met5", 1.000, 1248.480], ["met5", 2126.960, 1248.480], ["met5", 1.000, 1221.280], ["met5", 2126.960, 1221.280], ["met5", 1.000, 1194.080], ["met5", 2126.960, 1194.080], ["met5", 1.000, 1166.880], ["met5", 2126.960, 1166.880], ["met5", 1.000, 1139.680], ["met5", 2126.960, 1139.680], ["met5", 1.000, 1112.480], ["met5", 2126.960, 1112.480], ["met5", 1.000, 1085.280], ["met5", 2126.960, 1085.280], ["met5", 1.000, 1058.080], ["met5", 2126.960, 1058.080], ["met5", 1.000, 1030.880], ["met5", 2126.960, 1030.880], ["met5", 1.000, 1003.680], ["met5", 2126.960, 1003.680], ["met5", 1.000, 976.480], ["met5", 2126.960, 976.480], ["met5", 1.000, 949.280], ["met5", 2126.960, 949.280], ["met5", 1.000, 922.080], ["met5", 2126.960, 922.080], ["met5", 1.000, 894.880], ["met5", 2126.960, 894.880], ["met5", 1.000, 867.680], ["met5", 2126.960, 867.680], ["met5", 1.000, 840.480], ["met5", 2126.960, 840.480], ["met5", 1.000, 813.280], ["met5", 2126.960, 813.280], ["met5", 1.000, 786.080], ["met5", 2126.960, 786.080], ["met5", 1.000, 758.880], ["met5", 2126.960, 758.880], ["met5", 1.000, 731.680], ["met5", 2126.960, 731.680], ["met5", 1.000, 704.480], ["met5", 2126.960, 704.480], ["met5", 1.000, 677.280], ["met5", 2126.960, 677.280], ["met5", 1.000, 650.080], ["met5", 2126.960, 650.080], ["met5", 1.000, 622.880], ["met5", 2126.960, 622.880], ["met5", 1.000, 595.680], ["met5", 2126.960, 595.680], ["met5", 1.000, 568.480], ["met5", 2126.960, 568.480], ["met5", 1.000, 541.280], ["met5", 2126.960, 541.280], ["met5", 1.000, 514.080], ["met5", 2126.960, 514.080], ["met5", 1.000, 486.880], ["met5", 2126.960, 486.880], ["met5", 1.000, 459.680], ["met5", 2126.960, 459.680], ["met5", 1.000, 432.480], ["met5", 2126.960, 432.480], ["met5", 1.000, 405.280], ["met5", 2126.960, 405.280], ["met5", 1.000, 378.080], ["met5", 2126.960, 378.080], ["met5", 1.000, 350.880], ["met5", 2126.960, 350.880], ["met5", 1.000, 323.680], ["met5", 2126.960, 323.680], ["met5", 1.000, 296.480], ["met5", 2126.960, 296.480], ["met5", 1.000, 269.280], ["met5", 2126.960, 269.280], ["met5", 1.000, 242.080], ["met5", 2126.960, 242.080], ["met5", 1.000, 214.880], ["met5", 2126.960, 214.880], ["met5", 1.000, 187.680], ["met5", 2126.960, 187.680], ["met5", 1.000, 160.480], ["met5", 2126.960, 160.480], ["met5", 1.000, 133.280], ["met5", 2126.960, 133.280], ["met5", 1.000, 106.080], ["met5", 2126.960, 106.080], ["met5", 1.000, 78.880], ["met5", 2126.960, 78.880], ["met5", 1.000, 51.680], ["met5", 2126.960, 51.680], ["met5", 1.000, 24.480], ["met5", 2126.960, 24.480]]
