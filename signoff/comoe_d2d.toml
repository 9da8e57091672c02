include = "signoff/comoe_d2d.limits.toml"
design = "designs/comoe_d2d.json"
# Detailed checks of a full-size level run past the default time-outs.
patience = 3

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The kit's model ORs writes into the old word, so the slice's own model stands in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]


[files]
synth = "build/comoe_d2d/1_synth.v"
odb = "build/comoe_d2d/6_final.odb"
gds = "build/comoe_d2d/6_final.gds"

[power]
# Written by flow/comoe_d2d/bump_sources.tcl: bumps on a 50 um grid per rail, pads 16 um wide
sources.VDD = [
  ["M9", 50.920, 19.000],
  ["M9", 50.920, 25.000],
  ["M9", 50.920, 31.000],
  ["M9", 40.920, 19.000],
  ["M9", 40.920, 25.000],
  ["M9", 40.920, 31.000],
  ["M9", 50.920, 69.000],
  ["M9", 50.920, 75.000],
  ["M9", 50.920, 81.000],
  ["M9", 40.920, 69.000],
  ["M9", 40.920, 75.000],
  ["M9", 40.920, 81.000],
  ["M9", 50.920, 119.000],
  ["M9", 50.920, 125.000],
  ["M9", 50.920, 131.000],
  ["M9", 40.920, 119.000],
  ["M9", 40.920, 125.000],
  ["M9", 40.920, 131.000],
  ["M9", 50.920, 169.000],
  ["M9", 50.920, 175.000],
  ["M9", 50.920, 181.000],
  ["M9", 40.920, 169.000],
  ["M9", 40.920, 175.000],
  ["M9", 40.920, 181.000],
  ["M9", 50.920, 219.000],
  ["M9", 50.920, 225.000],
  ["M9", 50.920, 231.000],
  ["M9", 40.920, 219.000],
  ["M9", 40.920, 225.000],
  ["M9", 40.920, 231.000],
  ["M9", 50.920, 269.000],
  ["M9", 50.920, 275.000],
  ["M9", 50.920, 281.000],
  ["M9", 40.920, 269.000],
  ["M9", 40.920, 275.000],
  ["M9", 40.920, 281.000],
  ["M9", 50.920, 319.000],
  ["M9", 50.920, 325.000],
  ["M9", 50.920, 331.000],
  ["M9", 40.920, 319.000],
  ["M9", 40.920, 325.000],
  ["M9", 40.920, 331.000],
  ["M9", 50.920, 369.000],
  ["M9", 50.920, 375.000],
  ["M9", 50.920, 381.000],
  ["M9", 40.920, 369.000],
  ["M9", 40.920, 375.000],
  ["M9", 40.920, 381.000],
  ["M9", 50.920, 419.000],
  ["M9", 50.920, 425.000],
  ["M9", 50.920, 431.000],
  ["M9", 40.920, 419.000],
  ["M9", 40.920, 425.000],
  ["M9", 40.920, 431.000],
  ["M9", 50.920, 469.000],
  ["M9", 50.920, 475.000],
  ["M9", 50.920, 481.000],
  ["M9", 40.920, 469.000],
  ["M9", 40.920, 475.000],
  ["M9", 40.920, 481.000],
  ["M9", 50.920, 519.000],
  ["M9", 50.920, 525.000],
  ["M9", 50.920, 531.000],
  ["M9", 40.920, 519.000],
  ["M9", 40.920, 525.000],
  ["M9", 40.920, 531.000],
  ["M9", 50.920, 569.000],
  ["M9", 50.920, 575.000],
  ["M9", 50.920, 581.000],
  ["M9", 40.920, 569.000],
  ["M9", 40.920, 575.000],
  ["M9", 40.920, 581.000],
  ["M9", 50.920, 619.000],
  ["M9", 50.920, 625.000],
  ["M9", 50.920, 631.000],
  ["M9", 40.920, 619.000],
  ["M9", 40.920, 625.000],
  ["M9", 40.920, 631.000],
  ["M9", 50.920, 669.000],
  ["M9", 50.920, 675.000],
  ["M9", 50.920, 681.000],
  ["M9", 40.920, 669.000],
  ["M9", 40.920, 675.000],
  ["M9", 40.920, 681.000],
  ["M9", 50.920, 719.000],
  ["M9", 50.920, 725.000],
  ["M9", 50.920, 731.000],
  ["M9", 40.920, 719.000],
  ["M9", 40.920, 725.000],
  ["M9", 40.920, 731.000],
  ["M9", 50.920, 769.000],
  ["M9", 50.920, 775.000],
  ["M9", 50.920, 781.000],
  ["M9", 40.920, 769.000],
  ["M9", 40.920, 775.000],
  ["M9", 40.920, 781.000],
  ["M9", 50.920, 819.000],
  ["M9", 50.920, 825.000],
  ["M9", 50.920, 831.000],
  ["M9", 40.920, 819.000],
  ["M9", 40.920, 825.000],
  ["M9", 40.920, 831.000],
  ["M9", 50.920, 869.000],
  ["M9", 50.920, 875.000],
  ["M9", 50.920, 881.000],
  ["M9", 40.920, 869.000],
  ["M9", 40.920, 875.000],
  ["M9", 40.920, 881.000],
  ["M9", 50.920, 919.000],
  ["M9", 50.920, 925.000],
  ["M9", 50.920, 931.000],
  ["M9", 40.920, 919.000],
  ["M9", 40.920, 925.000],
  ["M9", 40.920, 931.000],
  ["M9", 50.920, 969.000],
  ["M9", 50.920, 975.000],
  ["M9", 50.920, 981.000],
  ["M9", 40.920, 969.000],
  ["M9", 40.920, 975.000],
  ["M9", 40.920, 981.000],
  ["M9", 50.920, 1019.000],
  ["M9", 50.920, 1025.000],
  ["M9", 50.920, 1031.000],
  ["M9", 40.920, 1019.000],
  ["M9", 40.920, 1025.000],
  ["M9", 40.920, 1031.000],
  ["M9", 50.920, 1069.000],
  ["M9", 50.920, 1075.000],
  ["M9", 50.920, 1081.000],
  ["M9", 40.920, 1069.000],
  ["M9", 40.920, 1075.000],
  ["M9", 40.920, 1081.000],
  ["M9", 100.920, 19.000],
  ["M9", 100.920, 25.000],
  ["M9", 100.920, 31.000],
  ["M9", 90.920, 19.000],
  ["M9", 90.920, 25.000],
  ["M9", 90.920, 31.000],
  ["M9", 100.920, 69.000],
  ["M9", 100.920, 75.000],
  ["M9", 100.920, 81.000],
  ["M9", 90.920, 69.000],
  ["M9", 90.920, 75.000],
  ["M9", 90.920, 81.000],
  ["M9", 100.920, 119.000],
  ["M9", 100.920, 125.000],
  ["M9", 100.920, 131.000],
  ["M9", 90.920, 119.000],
  ["M9", 90.920, 125.000],
  ["M9", 90.920, 131.000],
  ["M9", 100.920, 169.000],
  ["M9", 100.920, 175.000],
  ["M9", 100.920, 181.000],
  ["M9", 90.920, 169.000],
  ["M9", 90.920, 175.000],
  ["M9", 90.920, 181.000],
  ["M9", 100.920, 219.000],
  ["M9", 100.920, 225.000],
  ["M9", 100.920, 231.000],
  ["M9", 90.920, 219.000],
  ["M9", 90.920, 225.000],
  ["M9", 90.920, 231.000],
  ["M9", 100.920, 269.000],
  ["M9", 100.920, 275.000],
  ["M9", 100.920, 281.000],
  ["M9", 90.920, 269.000],
  ["M9", 90.920, 275.000],
  ["M9", 90.920, 281.000],
  ["M9", 100.920, 319.000],
  ["M9", 100.920, 325.000],
  ["M9", 100.920, 331.000],
  ["M9", 90.920, 319.000],
  ["M9", 90.920, 325.000],
  ["M9", 90.920, 331.000],
  ["M9", 100.920, 369.000],
  ["M9", 100.920, 375.000],
  ["M9", 100.920, 381.000],
  ["M9", 90.920, 369.000],
  ["M9", 90.920, 375.000],
  ["M9", 90.920, 381.000],
  ["M9", 100.920, 419.000],
  ["M9", 100.920, 425.000],
  ["M9", 100.920, 431.000],
  ["M9", 90.920, 419.000],
  ["M9", 90.920, 425.000],
  ["M9", 90.920, 431.000],
  ["M9", 100.920, 469.000],
  ["M9", 100.920, 475.000],
  ["M9", 100.920, 481.000],
  ["M9", 90.920, 469.000],
  ["M9", 90.920, 475.000],
  ["M9", 90.920, 481.000],
  ["M9", 100.920, 519.000],
  ["M9", 100.920, 525.000],
  ["M9", 100.920, 531.000],
  ["M9", 90.920, 519.000],
  ["M9", 90.920, 525.000],
  ["M9", 90.920, 531.000],
  ["M9", 100.920, 569.000],
  ["M9", 100.920, 575.000],
  ["M9", 100.920, 581.000],
  ["M9", 90.920, 569.000],
  ["M9", 90.920, 575.000],
  ["M9", 90.920, 581.000],
  ["M9", 100.920, 619.000],
  ["M9", 100.920, 625.000],
  ["M9", 100.920, 631.000],
  ["M9", 90.920, 619.000],
  ["M9", 90.920, 625.000],
  ["M9", 90.920, 631.000],
  ["M9", 100.920, 669.000],
  ["M9", 100.920, 675.000],
  ["M9", 100.920, 681.000],
  ["M9", 90.920, 669.000],
  ["M9", 90.920, 675.000],
  ["M9", 90.920, 681.000],
  ["M9", 100.920, 719.000],
  ["M9", 100.920, 725.000],
  ["M9", 100.920, 731.000],
  ["M9", 90.920, 719.000],
  ["M9", 90.920, 725.000],
  ["M9", 90.920, 731.000],
  ["M9", 100.920, 769.000],
  ["M9", 100.920, 775.000],
  ["M9", 100.920, 781.000],
  ["M9", 90.920, 769.000],
  ["M9", 90.920, 775.000],
  ["M9", 90.920, 781.000],
  ["M9", 100.920, 819.000],
  ["M9", 100.920, 825.000],
  ["M9", 100.920, 831.000],
  ["M9", 90.920, 819.000],
  ["M9", 90.920, 825.000],
  ["M9", 90.920, 831.000],
  ["M9", 100.920, 869.000],
  ["M9", 100.920, 875.000],
  ["M9", 100.920, 881.000],
  ["M9", 90.920, 869.000],
  ["M9", 90.920, 875.000],
  ["M9", 90.920, 881.000],
  ["M9", 100.920, 919.000],
  ["M9", 100.920, 925.000],
  ["M9", 100.920, 931.000],
  ["M9", 90.920, 919.000],
  ["M9", 90.920, 925.000],
  ["M9", 90.920, 931.000],
  ["M9", 100.920, 969.000],
  ["M9", 100.920, 975.000],
  ["M9", 100.920, 981.000],
  ["M9", 90.920, 969.000],
  ["M9", 90.920, 975.000],
  ["M9", 90.920, 981.000],
  ["M9", 100.920, 1019.000],
  ["M9", 100.920, 1025.000],
  ["M9", 100.920, 1031.000],
  ["M9", 90.920, 1019.000],
  ["M9", 90.920, 1025.000],
  ["M9", 90.920, 1031.000],
  ["M9", 100.920, 1069.000],
  ["M9", 100.920, 1075.000],
  ["M9", 100.920, 1081.000],
  ["M9", 90.920, 1069.000],
  ["M9", 90.920, 1075.000],
  ["M9", 90.920, 1081.000],
]
sources.VSS = [
  ["M9", 25.920, 6.000],
  ["M9", 15.920, 6.000],
  ["M9", 25.920, 44.000],
  ["M9", 25.920, 50.000],
  ["M9", 25.920, 56.000],
  ["M9", 15.920, 44.000],
  ["M9", 15.920, 50.000],
  ["M9", 15.920, 56.000],
  ["M9", 25.920, 94.000],
  ["M9", 25.920, 100.000],
  ["M9", 25.920, 106.000],
  ["M9", 15.920, 94.000],
  ["M9", 15.920, 100.000],
  ["M9", 15.920, 106.000],
  ["M9", 25.920, 144.000],
  ["M9", 25.920, 150.000],
  ["M9", 25.920, 156.000],
  ["M9", 15.920, 144.000],
  ["M9", 15.920, 150.000],
  ["M9", 15.920, 156.000],
  ["M9", 25.920, 194.000],
  ["M9", 25.920, 200.000],
  ["M9", 25.920, 206.000],
  ["M9", 15.920, 194.000],
  ["M9", 15.920, 200.000],
  ["M9", 15.920, 206.000],
  ["M9", 25.920, 244.000],
  ["M9", 25.920, 250.000],
  ["M9", 25.920, 256.000],
  ["M9", 15.920, 244.000],
  ["M9", 15.920, 250.000],
  ["M9", 15.920, 256.000],
  ["M9", 25.920, 294.000],
  ["M9", 25.920, 300.000],
  ["M9", 25.920, 306.000],
  ["M9", 15.920, 294.000],
  ["M9", 15.920, 300.000],
  ["M9", 15.920, 306.000],
  ["M9", 25.920, 344.000],
  ["M9", 25.920, 350.000],
  ["M9", 25.920, 356.000],
  ["M9", 15.920, 344.000],
  ["M9", 15.920, 350.000],
  ["M9", 15.920, 356.000],
  ["M9", 25.920, 394.000],
  ["M9", 25.920, 400.000],
  ["M9", 25.920, 406.000],
  ["M9", 15.920, 394.000],
  ["M9", 15.920, 400.000],
  ["M9", 15.920, 406.000],
  ["M9", 25.920, 444.000],
  ["M9", 25.920, 450.000],
  ["M9", 25.920, 456.000],
  ["M9", 15.920, 444.000],
  ["M9", 15.920, 450.000],
  ["M9", 15.920, 456.000],
  ["M9", 25.920, 494.000],
  ["M9", 25.920, 500.000],
  ["M9", 25.920, 506.000],
  ["M9", 15.920, 494.000],
  ["M9", 15.920, 500.000],
  ["M9", 15.920, 506.000],
  ["M9", 25.920, 544.000],
  ["M9", 25.920, 550.000],
  ["M9", 25.920, 556.000],
  ["M9", 15.920, 544.000],
  ["M9", 15.920, 550.000],
  ["M9", 15.920, 556.000],
  ["M9", 25.920, 594.000],
  ["M9", 25.920, 600.000],
  ["M9", 25.920, 606.000],
  ["M9", 15.920, 594.000],
  ["M9", 15.920, 600.000],
  ["M9", 15.920, 606.000],
  ["M9", 25.920, 644.000],
  ["M9", 25.920, 650.000],
  ["M9", 25.920, 656.000],
  ["M9", 15.920, 644.000],
  ["M9", 15.920, 650.000],
  ["M9", 15.920, 656.000],
  ["M9", 25.920, 694.000],
  ["M9", 25.920, 700.000],
  ["M9", 25.920, 706.000],
  ["M9", 15.920, 694.000],
  ["M9", 15.920, 700.000],
  ["M9", 15.920, 706.000],
  ["M9", 25.920, 744.000],
  ["M9", 25.920, 750.000],
  ["M9", 25.920, 756.000],
  ["M9", 15.920, 744.000],
  ["M9", 15.920, 750.000],
  ["M9", 15.920, 756.000],
  ["M9", 25.920, 794.000],
  ["M9", 25.920, 800.000],
  ["M9", 25.920, 806.000],
  ["M9", 15.920, 794.000],
  ["M9", 15.920, 800.000],
  ["M9", 15.920, 806.000],
  ["M9", 25.920, 844.000],
  ["M9", 25.920, 850.000],
  ["M9", 25.920, 856.000],
  ["M9", 15.920, 844.000],
  ["M9", 15.920, 850.000],
  ["M9", 15.920, 856.000],
  ["M9", 25.920, 894.000],
  ["M9", 25.920, 900.000],
  ["M9", 25.920, 906.000],
  ["M9", 15.920, 894.000],
  ["M9", 15.920, 900.000],
  ["M9", 15.920, 906.000],
  ["M9", 25.920, 944.000],
  ["M9", 25.920, 950.000],
  ["M9", 25.920, 956.000],
  ["M9", 15.920, 944.000],
  ["M9", 15.920, 950.000],
  ["M9", 15.920, 956.000],
  ["M9", 25.920, 994.000],
  ["M9", 25.920, 1000.000],
  ["M9", 25.920, 1006.000],
  ["M9", 15.920, 994.000],
  ["M9", 15.920, 1000.000],
  ["M9", 15.920, 1006.000],
  ["M9", 25.920, 1044.000],
  ["M9", 25.920, 1050.000],
  ["M9", 25.920, 1056.000],
  ["M9", 15.920, 1044.000],
  ["M9", 15.920, 1050.000],
  ["M9", 15.920, 1056.000],
  ["M9", 25.920, 1106.000],
  ["M9", 25.920, 1094.000],
  ["M9", 25.920, 1100.000],
  ["M9", 15.920, 1094.000],
  ["M9", 15.920, 1100.000],
  ["M9", 25.920, 1144.000],
  ["M9", 25.920, 1150.000],
  ["M9", 75.920, 6.000],
  ["M9", 65.920, 6.000],
  ["M9", 75.920, 44.000],
  ["M9", 75.920, 50.000],
  ["M9", 75.920, 56.000],
  ["M9", 65.920, 44.000],
  ["M9", 65.920, 50.000],
  ["M9", 65.920, 56.000],
  ["M9", 75.920, 94.000],
  ["M9", 75.920, 100.000],
  ["M9", 75.920, 106.000],
  ["M9", 65.920, 94.000],
  ["M9", 65.920, 100.000],
  ["M9", 65.920, 106.000],
  ["M9", 75.920, 144.000],
  ["M9", 75.920, 150.000],
  ["M9", 75.920, 156.000],
  ["M9", 65.920, 144.000],
  ["M9", 65.920, 150.000],
  ["M9", 65.920, 156.000],
  ["M9", 75.920, 194.000],
  ["M9", 75.920, 200.000],
  ["M9", 75.920, 206.000],
  ["M9", 65.920, 194.000],
  ["M9", 65.920, 200.000],
  ["M9", 65.920, 206.000],
  ["M9", 75.920, 244.000],
  ["M9", 75.920, 250.000],
  ["M9", 75.920, 256.000],
  ["M9", 65.920, 244.000],
  ["M9", 65.920, 250.000],
  ["M9", 65.920, 256.000],
  ["M9", 75.920, 294.000],
  ["M9", 75.920, 300.000],
  ["M9", 75.920, 306.000],
  ["M9", 65.920, 294.000],
  ["M9", 65.920, 300.000],
  ["M9", 65.920, 306.000],
  ["M9", 75.920, 344.000],
  ["M9", 75.920, 350.000],
  ["M9", 75.920, 356.000],
  ["M9", 65.920, 344.000],
  ["M9", 65.920, 350.000],
  ["M9", 65.920, 356.000],
  ["M9", 75.920, 394.000],
  ["M9", 75.920, 400.000],
  ["M9", 75.920, 406.000],
  ["M9", 65.920, 394.000],
  ["M9", 65.920, 400.000],
  ["M9", 65.920, 406.000],
  ["M9", 75.920, 444.000],
  ["M9", 75.920, 450.000],
  ["M9", 75.920, 456.000],
  ["M9", 65.920, 444.000],
  ["M9", 65.920, 450.000],
  ["M9", 65.920, 456.000],
  ["M9", 75.920, 494.000],
  ["M9", 75.920, 500.000],
  ["M9", 75.920, 506.000],
  ["M9", 65.920, 494.000],
  ["M9", 65.920, 500.000],
  ["M9", 65.920, 506.000],
  ["M9", 75.920, 544.000],
  ["M9", 75.920, 550.000],
  ["M9", 75.920, 556.000],
  ["M9", 65.920, 544.000],
  ["M9", 65.920, 550.000],
  ["M9", 65.920, 556.000],
  ["M9", 75.920, 594.000],
  ["M9", 75.920, 600.000],
  ["M9", 75.920, 606.000],
  ["M9", 65.920, 594.000],
  ["M9", 65.920, 600.000],
  ["M9", 65.920, 606.000],
  ["M9", 75.920, 644.000],
  ["M9", 75.920, 650.000],
  ["M9", 75.920, 656.000],
  ["M9", 65.920, 644.000],
  ["M9", 65.920, 650.000],
  ["M9", 65.920, 656.000],
  ["M9", 75.920, 694.000],
  ["M9", 75.920, 700.000],
  ["M9", 75.920, 706.000],
  ["M9", 65.920, 694.000],
  ["M9", 65.920, 700.000],
  ["M9", 65.920, 706.000],
  ["M9", 75.920, 744.000],
  ["M9", 75.920, 750.000],
  ["M9", 75.920, 756.000],
  ["M9", 65.920, 744.000],
  ["M9", 65.920, 750.000],
  ["M9", 65.920, 756.000],
  ["M9", 75.920, 794.000],
  ["M9", 75.920, 800.000],
  ["M9", 75.920, 806.000],
  ["M9", 65.920, 794.000],
  ["M9", 65.920, 800.000],
  ["M9", 65.920, 806.000],
  ["M9", 75.920, 844.000],
  ["M9", 75.920, 850.000],
  ["M9", 75.920, 856.000],
  ["M9", 65.920, 844.000],
  ["M9", 65.920, 850.000],
  ["M9", 65.920, 856.000],
  ["M9", 75.920, 894.000],
  ["M9", 75.920, 900.000],
  ["M9", 75.920, 906.000],
  ["M9", 65.920, 894.000],
  ["M9", 65.920, 900.000],
  ["M9", 65.920, 906.000],
  ["M9", 75.920, 944.000],
  ["M9", 75.920, 950.000],
  ["M9", 75.920, 956.000],
  ["M9", 65.920, 944.000],
  ["M9", 65.920, 950.000],
  ["M9", 65.920, 956.000],
  ["M9", 75.920, 994.000],
  ["M9", 75.920, 1000.000],
  ["M9", 75.920, 1006.000],
  ["M9", 65.920, 994.000],
  ["M9", 65.920, 1000.000],
  ["M9", 65.920, 1006.000],
  ["M9", 75.920, 1044.000],
  ["M9", 75.920, 1050.000],
  ["M9", 75.920, 1056.000],
  ["M9", 65.920, 1044.000],
  ["M9", 65.920, 1050.000],
  ["M9", 65.920, 1056.000],
  ["M9", 65.920, 1106.000],
  ["M9", 75.920, 1106.000],
  ["M9", 75.920, 1094.000],
  ["M9", 75.920, 1100.000],
  ["M9", 65.920, 1094.000],
  ["M9", 65.920, 1100.000],
  ["M9", 75.920, 1144.000],
  ["M9", 75.920, 1150.000],
  ["M9", 65.920, 1144.000],
  ["M9", 65.920, 1150.000],
  ["M9", 125.920, 6.000],
  ["M9", 115.920, 6.000],
  ["M9", 125.920, 44.000],
  ["M9", 125.920, 50.000],
  ["M9", 125.920, 56.000],
  ["M9", 115.920, 44.000],
  ["M9", 115.920, 50.000],
  ["M9", 115.920, 56.000],
  ["M9", 125.920, 94.000],
  ["M9", 125.920, 100.000],
  ["M9", 125.920, 106.000],
  ["M9", 115.920, 94.000],
  ["M9", 115.920, 100.000],
  ["M9", 115.920, 106.000],
  ["M9", 125.920, 144.000],
  ["M9", 125.920, 150.000],
  ["M9", 125.920, 156.000],
  ["M9", 115.920, 144.000],
  ["M9", 115.920, 150.000],
  ["M9", 115.920, 156.000],
  ["M9", 125.920, 194.000],
  ["M9", 125.920, 200.000],
  ["M9", 125.920, 206.000],
  ["M9", 115.920, 194.000],
  ["M9", 115.920, 200.000],
  ["M9", 115.920, 206.000],
  ["M9", 125.920, 244.000],
  ["M9", 125.920, 250.000],
  ["M9", 125.920, 256.000],
  ["M9", 115.920, 244.000],
  ["M9", 115.920, 250.000],
  ["M9", 115.920, 256.000],
  ["M9", 125.920, 294.000],
  ["M9", 125.920, 300.000],
  ["M9", 125.920, 306.000],
  ["M9", 115.920, 294.000],
  ["M9", 115.920, 300.000],
  ["M9", 115.920, 306.000],
  ["M9", 125.920, 344.000],
  ["M9", 125.920, 350.000],
  ["M9", 125.920, 356.000],
  ["M9", 115.920, 344.000],
  ["M9", 115.920, 350.000],
  ["M9", 115.920, 356.000],
  ["M9", 125.920, 394.000],
  ["M9", 125.920, 400.000],
  ["M9", 125.920, 406.000],
  ["M9", 115.920, 394.000],
  ["M9", 115.920, 400.000],
  ["M9", 115.920, 406.000],
  ["M9", 125.920, 444.000],
  ["M9", 125.920, 450.000],
  ["M9", 125.920, 456.000],
  ["M9", 115.920, 444.000],
  ["M9", 115.920, 450.000],
  ["M9", 115.920, 456.000],
  ["M9", 125.920, 494.000],
  ["M9", 125.920, 500.000],
  ["M9", 125.920, 506.000],
  ["M9", 115.920, 494.000],
  ["M9", 115.920, 500.000],
  ["M9", 115.920, 506.000],
  ["M9", 125.920, 544.000],
  ["M9", 125.920, 550.000],
  ["M9", 125.920, 556.000],
  ["M9", 115.920, 544.000],
  ["M9", 115.920, 550.000],
  ["M9", 115.920, 556.000],
  ["M9", 125.920, 594.000],
  ["M9", 125.920, 600.000],
  ["M9", 125.920, 606.000],
  ["M9", 115.920, 594.000],
  ["M9", 115.920, 600.000],
  ["M9", 115.920, 606.000],
  ["M9", 125.920, 644.000],
  ["M9", 125.920, 650.000],
  ["M9", 125.920, 656.000],
  ["M9", 115.920, 644.000],
  ["M9", 115.920, 650.000],
  ["M9", 115.920, 656.000],
  ["M9", 125.920, 694.000],
  ["M9", 125.920, 700.000],
  ["M9", 125.920, 706.000],
  ["M9", 115.920, 694.000],
  ["M9", 115.920, 700.000],
  ["M9", 115.920, 706.000],
  ["M9", 125.920, 744.000],
  ["M9", 125.920, 750.000],
  ["M9", 125.920, 756.000],
  ["M9", 115.920, 744.000],
  ["M9", 115.920, 750.000],
  ["M9", 115.920, 756.000],
  ["M9", 125.920, 794.000],
  ["M9", 125.920, 800.000],
  ["M9", 125.920, 806.000],
  ["M9", 115.920, 794.000],
  ["M9", 115.920, 800.000],
  ["M9", 115.920, 806.000],
  ["M9", 125.920, 844.000],
  ["M9", 125.920, 850.000],
  ["M9", 125.920, 856.000],
  ["M9", 115.920, 844.000],
  ["M9", 115.920, 850.000],
  ["M9", 115.920, 856.000],
  ["M9", 125.920, 894.000],
  ["M9", 125.920, 900.000],
  ["M9", 125.920, 906.000],
  ["M9", 115.920, 894.000],
  ["M9", 115.920, 900.000],
  ["M9", 115.920, 906.000],
  ["M9", 125.920, 944.000],
  ["M9", 125.920, 950.000],
  ["M9", 125.920, 956.000],
  ["M9", 115.920, 944.000],
  ["M9", 115.920, 950.000],
  ["M9", 115.920, 956.000],
  ["M9", 125.920, 994.000],
  ["M9", 125.920, 1000.000],
  ["M9", 125.920, 1006.000],
  ["M9", 115.920, 994.000],
  ["M9", 115.920, 1000.000],
  ["M9", 115.920, 1006.000],
  ["M9", 125.920, 1044.000],
  ["M9", 125.920, 1050.000],
  ["M9", 125.920, 1056.000],
  ["M9", 115.920, 1044.000],
  ["M9", 115.920, 1050.000],
  ["M9", 115.920, 1056.000],
  ["M9", 115.920, 1106.000],
  ["M9", 125.920, 1094.000],
  ["M9", 125.920, 1100.000],
  ["M9", 115.920, 1094.000],
  ["M9", 115.920, 1100.000],
  ["M9", 115.920, 1144.000],
  ["M9", 115.920, 1150.000],
]
sources.VDDQ = [
  ["M9", 50.920, 1119.000],
  ["M9", 50.920, 1125.000],
  ["M9", 50.920, 1131.000],
  ["M9", 40.920, 1119.000],
  ["M9", 40.920, 1125.000],
  ["M9", 40.920, 1131.000],
  ["M9", 100.920, 1119.000],
  ["M9", 100.920, 1125.000],
  ["M9", 100.920, 1131.000],
  ["M9", 90.920, 1119.000],
  ["M9", 90.920, 1125.000],
  ["M9", 90.920, 1131.000],
]

[[mode]]
name = "func"
sdc = ["constraints/comoe_d2d.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/comoe_d2d.shift.sdc"]

# The ordering slice is hardened and placed eight times.
[[macro]]
name = "comoe_slice"
lef = "build/comoe_slice/views/comoe_slice.lef"
gds = "build/comoe_slice/6_final.gds"
lib = { slow = "build/comoe_slice/views/comoe_slice_SS.lib", typical = "build/comoe_slice/views/comoe_slice_TT.lib", fast = "build/comoe_slice/views/comoe_slice_FF.lib" }

# The PHY is a black box with views written from its figures.
[[macro]]
name = "comoe_phy"
lef = "views/phy/comoe_phy.lef"
lib = { slow = "views/phy/comoe_phy_ss.lib", typical = "views/phy/comoe_phy_tt.lib", fast = "views/phy/comoe_phy_ff.lib" }
model = ["tb/models/comoe_phy.sv"]

# Scan flops are swapped in and the chains stitched after placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# Scan ports carry no test data in func and get 100 ps outside; shift gives
# every tester port 40% of its 10 ns period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Branches that no input of mode func reaches
[[coverage.exclude]]
module = "comoe_mesh_ingress"
text = ["end else if (free_found) begin"]
reason = "an adaptive flit arrives only on a shared credit, so a shared entry is always free; a flit without a credit is undefined at the interface"

[[coverage.exclude]]
module = "comoe_mesh_ingress"
text = ["stage_select <= stage_entry < 4'(ENTRIES)"]
reason = "shared_head is one-hot, so the picked entry is an index from 0 to ENTRIES - 1 and the zero arm is never taken"

[[coverage.exclude]]
module = "comoe_reset_sync"
text = ["assign rst_sync_n = test_mode ? rst_n : stage2;"]
reason = "test_mode is 0 in mode func, which is the only mode the bench drives"

[[coverage.exclude]]
module = "comoe_ahb_slave"
text = ["return sum[16] ? 16'hFFFF : sum[15:0];"]
reason = "a counter saturates only after 65,535 events, far more than a bench run of a few thousand cycles makes"

# Link header fields that the mesh port does not carry
[[allow]]
what = "constant_output"
names = ["mesh_out_flit[232]", "mesh_out_flit[233]", "mesh_out_flit[234]", "mesh_out_flit[235]", "mesh_out_flit[236]", "mesh_out_flit[237]", "mesh_out_flit[238]", "mesh_out_flit[239]", "mesh_out_flit[240]", "mesh_out_flit[241]", "mesh_out_flit[242]", "mesh_out_flit[243]", "mesh_out_flit[244]", "mesh_out_flit[245]", "mesh_out_flit[246]", "mesh_out_flit[247]"]
reason = "the mesh port returns credits on its own wires, so the link header's two credit-return fields and its reserved bits go out as 0"

[[allow]]
what = "unread_input"
names = ["mesh_in_flit[232]", "mesh_in_flit[233]", "mesh_in_flit[234]", "mesh_in_flit[235]", "mesh_in_flit[236]", "mesh_in_flit[237]", "mesh_in_flit[238]", "mesh_in_flit[239]", "mesh_in_flit[240]", "mesh_in_flit[241]", "mesh_in_flit[242]", "mesh_in_flit[243]", "mesh_in_flit[244]", "mesh_in_flit[245]", "mesh_in_flit[246]", "mesh_in_flit[247]", "mesh_in_flit[248]", "mesh_in_flit[249]", "mesh_in_flit[250]"]
reason = "the top finds a request's slice by hashing its line address and takes credits on the mesh port's own wires, so the header's slice, credit-return and reserved fields are ignored on receipt"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are handled alike and IDLE and BUSY alike, so only HTRANS[1] is read"

# Reset synchronizer in the inner end
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_inner.u_reset_sync.stage1", "u_inner.u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n asserts both stages at once and its release reaches the logic through the two-stage synchronizer"
