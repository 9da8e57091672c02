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
# Static IR is fed at the bump sites. Written by flow/comoe_d2d/bump_sources.tcl: bumps on a 50 um grid per rail, pads 16 um wide
sources.VDD = [
  ["M9", 40.120, 19.000],
  ["M9", 40.120, 25.000],
  ["M9", 40.120, 31.000],
  ["M9", 30.120, 19.000],
  ["M9", 30.120, 25.000],
  ["M9", 30.120, 31.000],
  ["M9", 40.120, 69.000],
  ["M9", 40.120, 75.000],
  ["M9", 40.120, 81.000],
  ["M9", 30.120, 69.000],
  ["M9", 30.120, 75.000],
  ["M9", 30.120, 81.000],
  ["M9", 40.120, 119.000],
  ["M9", 40.120, 125.000],
  ["M9", 40.120, 131.000],
  ["M9", 30.120, 119.000],
  ["M9", 30.120, 125.000],
  ["M9", 30.120, 131.000],
  ["M9", 40.120, 169.000],
  ["M9", 40.120, 175.000],
  ["M9", 40.120, 181.000],
  ["M9", 30.120, 169.000],
  ["M9", 30.120, 175.000],
  ["M9", 30.120, 181.000],
  ["M9", 40.120, 219.000],
  ["M9", 40.120, 225.000],
  ["M9", 40.120, 231.000],
  ["M9", 30.120, 219.000],
  ["M9", 30.120, 225.000],
  ["M9", 30.120, 231.000],
  ["M9", 40.120, 269.000],
  ["M9", 40.120, 275.000],
  ["M9", 40.120, 281.000],
  ["M9", 30.120, 269.000],
  ["M9", 30.120, 275.000],
  ["M9", 30.120, 281.000],
  ["M9", 40.120, 319.000],
  ["M9", 40.120, 325.000],
  ["M9", 40.120, 331.000],
  ["M9", 30.120, 319.000],
  ["M9", 30.120, 325.000],
  ["M9", 30.120, 331.000],
  ["M9", 40.120, 369.000],
  ["M9", 40.120, 375.000],
  ["M9", 40.120, 381.000],
  ["M9", 30.120, 369.000],
  ["M9", 30.120, 375.000],
  ["M9", 30.120, 381.000],
  ["M9", 40.120, 419.000],
  ["M9", 40.120, 425.000],
  ["M9", 40.120, 431.000],
  ["M9", 30.120, 419.000],
  ["M9", 30.120, 425.000],
  ["M9", 30.120, 431.000],
  ["M9", 40.120, 469.000],
  ["M9", 40.120, 475.000],
  ["M9", 40.120, 481.000],
  ["M9", 30.120, 469.000],
  ["M9", 30.120, 475.000],
  ["M9", 30.120, 481.000],
  ["M9", 40.120, 519.000],
  ["M9", 40.120, 525.000],
  ["M9", 40.120, 531.000],
  ["M9", 30.120, 519.000],
  ["M9", 30.120, 525.000],
  ["M9", 30.120, 531.000],
  ["M9", 40.120, 569.000],
  ["M9", 40.120, 575.000],
  ["M9", 40.120, 581.000],
  ["M9", 30.120, 569.000],
  ["M9", 30.120, 575.000],
  ["M9", 30.120, 581.000],
  ["M9", 40.120, 619.000],
  ["M9", 40.120, 625.000],
  ["M9", 40.120, 631.000],
  ["M9", 30.120, 619.000],
  ["M9", 30.120, 625.000],
  ["M9", 30.120, 631.000],
  ["M9", 40.120, 669.000],
  ["M9", 40.120, 675.000],
  ["M9", 40.120, 681.000],
  ["M9", 30.120, 669.000],
  ["M9", 30.120, 675.000],
  ["M9", 30.120, 681.000],
  ["M9", 40.120, 719.000],
  ["M9", 40.120, 725.000],
  ["M9", 40.120, 731.000],
  ["M9", 30.120, 719.000],
  ["M9", 30.120, 725.000],
  ["M9", 30.120, 731.000],
  ["M9", 40.120, 769.000],
  ["M9", 40.120, 775.000],
  ["M9", 40.120, 781.000],
  ["M9", 30.120, 769.000],
  ["M9", 30.120, 775.000],
  ["M9", 30.120, 781.000],
  ["M9", 40.120, 819.000],
  ["M9", 40.120, 825.000],
  ["M9", 40.120, 831.000],
  ["M9", 30.120, 819.000],
  ["M9", 30.120, 825.000],
  ["M9", 30.120, 831.000],
  ["M9", 40.120, 869.000],
  ["M9", 40.120, 875.000],
  ["M9", 40.120, 881.000],
  ["M9", 30.120, 869.000],
  ["M9", 30.120, 875.000],
  ["M9", 30.120, 881.000],
  ["M9", 40.120, 919.000],
  ["M9", 40.120, 925.000],
  ["M9", 40.120, 931.000],
  ["M9", 30.120, 919.000],
  ["M9", 30.120, 925.000],
  ["M9", 30.120, 931.000],
  ["M9", 40.120, 969.000],
  ["M9", 40.120, 975.000],
  ["M9", 40.120, 981.000],
  ["M9", 30.120, 969.000],
  ["M9", 30.120, 975.000],
  ["M9", 30.120, 981.000],
  ["M9", 40.120, 1019.000],
  ["M9", 40.120, 1025.000],
  ["M9", 40.120, 1031.000],
  ["M9", 30.120, 1019.000],
  ["M9", 30.120, 1025.000],
  ["M9", 30.120, 1031.000],
  ["M9", 40.120, 1069.000],
  ["M9", 40.120, 1075.000],
  ["M9", 40.120, 1081.000],
  ["M9", 30.120, 1069.000],
  ["M9", 30.120, 1075.000],
  ["M9", 30.120, 1081.000],
  ["M9", 90.120, 19.000],
  ["M9", 90.120, 25.000],
  ["M9", 90.120, 31.000],
  ["M9", 80.120, 19.000],
  ["M9", 80.120, 25.000],
  ["M9", 80.120, 31.000],
  ["M9", 90.120, 69.000],
  ["M9", 90.120, 75.000],
  ["M9", 90.120, 81.000],
  ["M9", 80.120, 69.000],
  ["M9", 80.120, 75.000],
  ["M9", 80.120, 81.000],
  ["M9", 90.120, 119.000],
  ["M9", 90.120, 125.000],
  ["M9", 90.120, 131.000],
  ["M9", 80.120, 119.000],
  ["M9", 80.120, 125.000],
  ["M9", 80.120, 131.000],
  ["M9", 90.120, 169.000],
  ["M9", 90.120, 175.000],
  ["M9", 90.120, 181.000],
  ["M9", 80.120, 169.000],
  ["M9", 80.120, 175.000],
  ["M9", 80.120, 181.000],
  ["M9", 90.120, 219.000],
  ["M9", 90.120, 225.000],
  ["M9", 90.120, 231.000],
  ["M9", 80.120, 219.000],
  ["M9", 80.120, 225.000],
  ["M9", 80.120, 231.000],
  ["M9", 90.120, 269.000],
  ["M9", 90.120, 275.000],
  ["M9", 90.120, 281.000],
  ["M9", 80.120, 269.000],
  ["M9", 80.120, 275.000],
  ["M9", 80.120, 281.000],
  ["M9", 90.120, 319.000],
  ["M9", 90.120, 325.000],
  ["M9", 90.120, 331.000],
  ["M9", 80.120, 319.000],
  ["M9", 80.120, 325.000],
  ["M9", 80.120, 331.000],
  ["M9", 90.120, 369.000],
  ["M9", 90.120, 375.000],
  ["M9", 90.120, 381.000],
  ["M9", 80.120, 369.000],
  ["M9", 80.120, 375.000],
  ["M9", 80.120, 381.000],
  ["M9", 90.120, 419.000],
  ["M9", 90.120, 425.000],
  ["M9", 90.120, 431.000],
  ["M9", 80.120, 419.000],
  ["M9", 80.120, 425.000],
  ["M9", 80.120, 431.000],
  ["M9", 90.120, 469.000],
  ["M9", 90.120, 475.000],
  ["M9", 90.120, 481.000],
  ["M9", 80.120, 469.000],
  ["M9", 80.120, 475.000],
  ["M9", 80.120, 481.000],
  ["M9", 90.120, 519.000],
  ["M9", 90.120, 525.000],
  ["M9", 90.120, 531.000],
  ["M9", 80.120, 519.000],
  ["M9", 80.120, 525.000],
  ["M9", 80.120, 531.000],
  ["M9", 90.120, 569.000],
  ["M9", 90.120, 575.000],
  ["M9", 90.120, 581.000],
  ["M9", 80.120, 569.000],
  ["M9", 80.120, 575.000],
  ["M9", 80.120, 581.000],
  ["M9", 90.120, 619.000],
  ["M9", 90.120, 625.000],
  ["M9", 90.120, 631.000],
  ["M9", 80.120, 619.000],
  ["M9", 80.120, 625.000],
  ["M9", 80.120, 631.000],
  ["M9", 90.120, 669.000],
  ["M9", 90.120, 675.000],
  ["M9", 90.120, 681.000],
  ["M9", 80.120, 669.000],
  ["M9", 80.120, 675.000],
  ["M9", 80.120, 681.000],
  ["M9", 90.120, 719.000],
  ["M9", 90.120, 725.000],
  ["M9", 90.120, 731.000],
  ["M9", 80.120, 719.000],
  ["M9", 80.120, 725.000],
  ["M9", 80.120, 731.000],
  ["M9", 90.120, 769.000],
  ["M9", 90.120, 775.000],
  ["M9", 90.120, 781.000],
  ["M9", 80.120, 769.000],
  ["M9", 80.120, 775.000],
  ["M9", 80.120, 781.000],
  ["M9", 90.120, 819.000],
  ["M9", 90.120, 825.000],
  ["M9", 90.120, 831.000],
  ["M9", 80.120, 819.000],
  ["M9", 80.120, 825.000],
  ["M9", 80.120, 831.000],
  ["M9", 90.120, 869.000],
  ["M9", 90.120, 875.000],
  ["M9", 90.120, 881.000],
  ["M9", 80.120, 869.000],
  ["M9", 80.120, 875.000],
  ["M9", 80.120, 881.000],
  ["M9", 90.120, 919.000],
  ["M9", 90.120, 925.000],
  ["M9", 90.120, 931.000],
  ["M9", 80.120, 919.000],
  ["M9", 80.120, 925.000],
  ["M9", 80.120, 931.000],
  ["M9", 90.120, 969.000],
  ["M9", 90.120, 975.000],
  ["M9", 90.120, 981.000],
  ["M9", 80.120, 969.000],
  ["M9", 80.120, 975.000],
  ["M9", 80.120, 981.000],
  ["M9", 90.120, 1019.000],
  ["M9", 90.120, 1025.000],
  ["M9", 90.120, 1031.000],
  ["M9", 80.120, 1019.000],
  ["M9", 80.120, 1025.000],
  ["M9", 80.120, 1031.000],
  ["M9", 90.120, 1069.000],
  ["M9", 90.120, 1075.000],
  ["M9", 90.120, 1081.000],
  ["M9", 80.120, 1069.000],
  ["M9", 80.120, 1075.000],
  ["M9", 80.120, 1081.000],
]
sources.VSS = [
  ["M9", 15.120, 6.000],
  ["M9", 5.120, 6.000],
  ["M9", 15.120, 44.000],
  ["M9", 15.120, 50.000],
  ["M9", 15.120, 56.000],
  ["M9", 5.120, 44.000],
  ["M9", 5.120, 50.000],
  ["M9", 5.120, 56.000],
  ["M9", 15.120, 94.000],
  ["M9", 15.120, 100.000],
  ["M9", 15.120, 106.000],
  ["M9", 5.120, 94.000],
  ["M9", 5.120, 100.000],
  ["M9", 5.120, 106.000],
  ["M9", 15.120, 144.000],
  ["M9", 15.120, 150.000],
  ["M9", 15.120, 156.000],
  ["M9", 5.120, 144.000],
  ["M9", 5.120, 150.000],
  ["M9", 5.120, 156.000],
  ["M9", 15.120, 194.000],
  ["M9", 15.120, 200.000],
  ["M9", 15.120, 206.000],
  ["M9", 5.120, 194.000],
  ["M9", 5.120, 200.000],
  ["M9", 5.120, 206.000],
  ["M9", 15.120, 244.000],
  ["M9", 15.120, 250.000],
  ["M9", 15.120, 256.000],
  ["M9", 5.120, 244.000],
  ["M9", 5.120, 250.000],
  ["M9", 5.120, 256.000],
  ["M9", 15.120, 294.000],
  ["M9", 15.120, 300.000],
  ["M9", 15.120, 306.000],
  ["M9", 5.120, 294.000],
  ["M9", 5.120, 300.000],
  ["M9", 5.120, 306.000],
  ["M9", 15.120, 344.000],
  ["M9", 15.120, 350.000],
  ["M9", 15.120, 356.000],
  ["M9", 5.120, 344.000],
  ["M9", 5.120, 350.000],
  ["M9", 5.120, 356.000],
  ["M9", 15.120, 394.000],
  ["M9", 15.120, 400.000],
  ["M9", 15.120, 406.000],
  ["M9", 5.120, 394.000],
  ["M9", 5.120, 400.000],
  ["M9", 5.120, 406.000],
  ["M9", 15.120, 444.000],
  ["M9", 15.120, 450.000],
  ["M9", 15.120, 456.000],
  ["M9", 5.120, 444.000],
  ["M9", 5.120, 450.000],
  ["M9", 5.120, 456.000],
  ["M9", 15.120, 494.000],
  ["M9", 15.120, 500.000],
  ["M9", 15.120, 506.000],
  ["M9", 5.120, 494.000],
  ["M9", 5.120, 500.000],
  ["M9", 5.120, 506.000],
  ["M9", 15.120, 544.000],
  ["M9", 15.120, 550.000],
  ["M9", 15.120, 556.000],
  ["M9", 5.120, 544.000],
  ["M9", 5.120, 550.000],
  ["M9", 5.120, 556.000],
  ["M9", 15.120, 594.000],
  ["M9", 15.120, 600.000],
  ["M9", 15.120, 606.000],
  ["M9", 5.120, 594.000],
  ["M9", 5.120, 600.000],
  ["M9", 5.120, 606.000],
  ["M9", 15.120, 644.000],
  ["M9", 15.120, 650.000],
  ["M9", 15.120, 656.000],
  ["M9", 5.120, 644.000],
  ["M9", 5.120, 650.000],
  ["M9", 5.120, 656.000],
  ["M9", 15.120, 694.000],
  ["M9", 15.120, 700.000],
  ["M9", 15.120, 706.000],
  ["M9", 5.120, 694.000],
  ["M9", 5.120, 700.000],
  ["M9", 5.120, 706.000],
  ["M9", 15.120, 744.000],
  ["M9", 15.120, 750.000],
  ["M9", 15.120, 756.000],
  ["M9", 5.120, 744.000],
  ["M9", 5.120, 750.000],
  ["M9", 5.120, 756.000],
  ["M9", 15.120, 794.000],
  ["M9", 15.120, 800.000],
  ["M9", 15.120, 806.000],
  ["M9", 5.120, 794.000],
  ["M9", 5.120, 800.000],
  ["M9", 5.120, 806.000],
  ["M9", 15.120, 844.000],
  ["M9", 15.120, 850.000],
  ["M9", 15.120, 856.000],
  ["M9", 5.120, 844.000],
  ["M9", 5.120, 850.000],
  ["M9", 5.120, 856.000],
  ["M9", 15.120, 894.000],
  ["M9", 15.120, 900.000],
  ["M9", 15.120, 906.000],
  ["M9", 5.120, 894.000],
  ["M9", 5.120, 900.000],
  ["M9", 5.120, 906.000],
  ["M9", 15.120, 944.000],
  ["M9", 15.120, 950.000],
  ["M9", 15.120, 956.000],
  ["M9", 5.120, 944.000],
  ["M9", 5.120, 950.000],
  ["M9", 5.120, 956.000],
  ["M9", 15.120, 994.000],
  ["M9", 15.120, 1000.000],
  ["M9", 15.120, 1006.000],
  ["M9", 5.120, 994.000],
  ["M9", 5.120, 1000.000],
  ["M9", 5.120, 1006.000],
  ["M9", 15.120, 1044.000],
  ["M9", 15.120, 1050.000],
  ["M9", 15.120, 1056.000],
  ["M9", 5.120, 1044.000],
  ["M9", 5.120, 1050.000],
  ["M9", 5.120, 1056.000],
  ["M9", 15.120, 1106.000],
  ["M9", 15.120, 1094.000],
  ["M9", 15.120, 1100.000],
  ["M9", 5.120, 1094.000],
  ["M9", 5.120, 1100.000],
  ["M9", 15.120, 1144.000],
  ["M9", 15.120, 1150.000],
  ["M9", 65.120, 6.000],
  ["M9", 55.120, 6.000],
  ["M9", 65.120, 44.000],
  ["M9", 65.120, 50.000],
  ["M9", 65.120, 56.000],
  ["M9", 55.120, 44.000],
  ["M9", 55.120, 50.000],
  ["M9", 55.120, 56.000],
  ["M9", 65.120, 94.000],
  ["M9", 65.120, 100.000],
  ["M9", 65.120, 106.000],
  ["M9", 55.120, 94.000],
  ["M9", 55.120, 100.000],
  ["M9", 55.120, 106.000],
  ["M9", 65.120, 144.000],
  ["M9", 65.120, 150.000],
  ["M9", 65.120, 156.000],
  ["M9", 55.120, 144.000],
  ["M9", 55.120, 150.000],
  ["M9", 55.120, 156.000],
  ["M9", 65.120, 194.000],
  ["M9", 65.120, 200.000],
  ["M9", 65.120, 206.000],
  ["M9", 55.120, 194.000],
  ["M9", 55.120, 200.000],
  ["M9", 55.120, 206.000],
  ["M9", 65.120, 244.000],
  ["M9", 65.120, 250.000],
  ["M9", 65.120, 256.000],
  ["M9", 55.120, 244.000],
  ["M9", 55.120, 250.000],
  ["M9", 55.120, 256.000],
  ["M9", 65.120, 294.000],
  ["M9", 65.120, 300.000],
  ["M9", 65.120, 306.000],
  ["M9", 55.120, 294.000],
  ["M9", 55.120, 300.000],
  ["M9", 55.120, 306.000],
  ["M9", 65.120, 344.000],
  ["M9", 65.120, 350.000],
  ["M9", 65.120, 356.000],
  ["M9", 55.120, 344.000],
  ["M9", 55.120, 350.000],
  ["M9", 55.120, 356.000],
  ["M9", 65.120, 394.000],
  ["M9", 65.120, 400.000],
  ["M9", 65.120, 406.000],
  ["M9", 55.120, 394.000],
  ["M9", 55.120, 400.000],
  ["M9", 55.120, 406.000],
  ["M9", 65.120, 444.000],
  ["M9", 65.120, 450.000],
  ["M9", 65.120, 456.000],
  ["M9", 55.120, 444.000],
  ["M9", 55.120, 450.000],
  ["M9", 55.120, 456.000],
  ["M9", 65.120, 494.000],
  ["M9", 65.120, 500.000],
  ["M9", 65.120, 506.000],
  ["M9", 55.120, 494.000],
  ["M9", 55.120, 500.000],
  ["M9", 55.120, 506.000],
  ["M9", 65.120, 544.000],
  ["M9", 65.120, 550.000],
  ["M9", 65.120, 556.000],
  ["M9", 55.120, 544.000],
  ["M9", 55.120, 550.000],
  ["M9", 55.120, 556.000],
  ["M9", 65.120, 594.000],
  ["M9", 65.120, 600.000],
  ["M9", 65.120, 606.000],
  ["M9", 55.120, 594.000],
  ["M9", 55.120, 600.000],
  ["M9", 55.120, 606.000],
  ["M9", 65.120, 644.000],
  ["M9", 65.120, 650.000],
  ["M9", 65.120, 656.000],
  ["M9", 55.120, 644.000],
  ["M9", 55.120, 650.000],
  ["M9", 55.120, 656.000],
  ["M9", 65.120, 694.000],
  ["M9", 65.120, 700.000],
  ["M9", 65.120, 706.000],
  ["M9", 55.120, 694.000],
  ["M9", 55.120, 700.000],
  ["M9", 55.120, 706.000],
  ["M9", 65.120, 744.000],
  ["M9", 65.120, 750.000],
  ["M9", 65.120, 756.000],
  ["M9", 55.120, 744.000],
  ["M9", 55.120, 750.000],
  ["M9", 55.120, 756.000],
  ["M9", 65.120, 794.000],
  ["M9", 65.120, 800.000],
  ["M9", 65.120, 806.000],
  ["M9", 55.120, 794.000],
  ["M9", 55.120, 800.000],
  ["M9", 55.120, 806.000],
  ["M9", 65.120, 844.000],
  ["M9", 65.120, 850.000],
  ["M9", 65.120, 856.000],
  ["M9", 55.120, 844.000],
  ["M9", 55.120, 850.000],
  ["M9", 55.120, 856.000],
  ["M9", 65.120, 894.000],
  ["M9", 65.120, 900.000],
  ["M9", 65.120, 906.000],
  ["M9", 55.120, 894.000],
  ["M9", 55.120, 900.000],
  ["M9", 55.120, 906.000],
  ["M9", 65.120, 944.000],
  ["M9", 65.120, 950.000],
  ["M9", 65.120, 956.000],
  ["M9", 55.120, 944.000],
  ["M9", 55.120, 950.000],
  ["M9", 55.120, 956.000],
  ["M9", 65.120, 994.000],
  ["M9", 65.120, 1000.000],
  ["M9", 65.120, 1006.000],
  ["M9", 55.120, 994.000],
  ["M9", 55.120, 1000.000],
  ["M9", 55.120, 1006.000],
  ["M9", 65.120, 1044.000],
  ["M9", 65.120, 1050.000],
  ["M9", 65.120, 1056.000],
  ["M9", 55.120, 1044.000],
  ["M9", 55.120, 1050.000],
  ["M9", 55.120, 1056.000],
  ["M9", 55.120, 1106.000],
  ["M9", 65.120, 1106.000],
  ["M9", 65.120, 1094.000],
  ["M9", 65.120, 1100.000],
  ["M9", 55.120, 1094.000],
  ["M9", 55.120, 1100.000],
  ["M9", 65.120, 1144.000],
  ["M9", 65.120, 1150.000],
  ["M9", 55.120, 1144.000],
  ["M9", 55.120, 1150.000],
  ["M9", 115.120, 6.000],
  ["M9", 105.120, 6.000],
  ["M9", 115.120, 44.000],
  ["M9", 115.120, 50.000],
  ["M9", 115.120, 56.000],
  ["M9", 105.120, 44.000],
  ["M9", 105.120, 50.000],
  ["M9", 105.120, 56.000],
  ["M9", 115.120, 94.000],
  ["M9", 115.120, 100.000],
  ["M9", 115.120, 106.000],
  ["M9", 105.120, 94.000],
  ["M9", 105.120, 100.000],
  ["M9", 105.120, 106.000],
  ["M9", 115.120, 144.000],
  ["M9", 115.120, 150.000],
  ["M9", 115.120, 156.000],
  ["M9", 105.120, 144.000],
  ["M9", 105.120, 150.000],
  ["M9", 105.120, 156.000],
  ["M9", 115.120, 194.000],
  ["M9", 115.120, 200.000],
  ["M9", 115.120, 206.000],
  ["M9", 105.120, 194.000],
  ["M9", 105.120, 200.000],
  ["M9", 105.120, 206.000],
  ["M9", 115.120, 244.000],
  ["M9", 115.120, 250.000],
  ["M9", 115.120, 256.000],
  ["M9", 105.120, 244.000],
  ["M9", 105.120, 250.000],
  ["M9", 105.120, 256.000],
  ["M9", 115.120, 294.000],
  ["M9", 115.120, 300.000],
  ["M9", 115.120, 306.000],
  ["M9", 105.120, 294.000],
  ["M9", 105.120, 300.000],
  ["M9", 105.120, 306.000],
  ["M9", 115.120, 344.000],
  ["M9", 115.120, 350.000],
  ["M9", 115.120, 356.000],
  ["M9", 105.120, 344.000],
  ["M9", 105.120, 350.000],
  ["M9", 105.120, 356.000],
  ["M9", 115.120, 394.000],
  ["M9", 115.120, 400.000],
  ["M9", 115.120, 406.000],
  ["M9", 105.120, 394.000],
  ["M9", 105.120, 400.000],
  ["M9", 105.120, 406.000],
  ["M9", 115.120, 444.000],
  ["M9", 115.120, 450.000],
  ["M9", 115.120, 456.000],
  ["M9", 105.120, 444.000],
  ["M9", 105.120, 450.000],
  ["M9", 105.120, 456.000],
  ["M9", 115.120, 494.000],
  ["M9", 115.120, 500.000],
  ["M9", 115.120, 506.000],
  ["M9", 105.120, 494.000],
  ["M9", 105.120, 500.000],
  ["M9", 105.120, 506.000],
  ["M9", 115.120, 544.000],
  ["M9", 115.120, 550.000],
  ["M9", 115.120, 556.000],
  ["M9", 105.120, 544.000],
  ["M9", 105.120, 550.000],
  ["M9", 105.120, 556.000],
  ["M9", 115.120, 594.000],
  ["M9", 115.120, 600.000],
  ["M9", 115.120, 606.000],
  ["M9", 105.120, 594.000],
  ["M9", 105.120, 600.000],
  ["M9", 105.120, 606.000],
  ["M9", 115.120, 644.000],
  ["M9", 115.120, 650.000],
  ["M9", 115.120, 656.000],
  ["M9", 105.120, 644.000],
  ["M9", 105.120, 650.000],
  ["M9", 105.120, 656.000],
  ["M9", 115.120, 694.000],
  ["M9", 115.120, 700.000],
  ["M9", 115.120, 706.000],
  ["M9", 105.120, 694.000],
  ["M9", 105.120, 700.000],
  ["M9", 105.120, 706.000],
  ["M9", 115.120, 744.000],
  ["M9", 115.120, 750.000],
  ["M9", 115.120, 756.000],
  ["M9", 105.120, 744.000],
  ["M9", 105.120, 750.000],
  ["M9", 105.120, 756.000],
  ["M9", 115.120, 794.000],
  ["M9", 115.120, 800.000],
  ["M9", 115.120, 806.000],
  ["M9", 105.120, 794.000],
  ["M9", 105.120, 800.000],
  ["M9", 105.120, 806.000],
  ["M9", 115.120, 844.000],
  ["M9", 115.120, 850.000],
  ["M9", 115.120, 856.000],
  ["M9", 105.120, 844.000],
  ["M9", 105.120, 850.000],
  ["M9", 105.120, 856.000],
  ["M9", 115.120, 894.000],
  ["M9", 115.120, 900.000],
  ["M9", 115.120, 906.000],
  ["M9", 105.120, 894.000],
  ["M9", 105.120, 900.000],
  ["M9", 105.120, 906.000],
  ["M9", 115.120, 944.000],
  ["M9", 115.120, 950.000],
  ["M9", 115.120, 956.000],
  ["M9", 105.120, 944.000],
  ["M9", 105.120, 950.000],
  ["M9", 105.120, 956.000],
  ["M9", 115.120, 994.000],
  ["M9", 115.120, 1000.000],
  ["M9", 115.120, 1006.000],
  ["M9", 105.120, 994.000],
  ["M9", 105.120, 1000.000],
  ["M9", 105.120, 1006.000],
  ["M9", 115.120, 1044.000],
  ["M9", 115.120, 1050.000],
  ["M9", 115.120, 1056.000],
  ["M9", 105.120, 1044.000],
  ["M9", 105.120, 1050.000],
  ["M9", 105.120, 1056.000],
  ["M9", 105.120, 1106.000],
  ["M9", 115.120, 1094.000],
  ["M9", 115.120, 1100.000],
  ["M9", 105.120, 1094.000],
  ["M9", 105.120, 1100.000],
  ["M9", 105.120, 1144.000],
  ["M9", 105.120, 1150.000],
]
sources.VDDQ = [
  ["M9", 40.120, 1119.000],
  ["M9", 40.120, 1125.000],
  ["M9", 40.120, 1131.000],
  ["M9", 30.120, 1119.000],
  ["M9", 30.120, 1125.000],
  ["M9", 30.120, 1131.000],
  ["M9", 90.120, 1119.000],
  ["M9", 90.120, 1125.000],
  ["M9", 90.120, 1131.000],
  ["M9", 80.120, 1119.000],
  ["M9", 80.120, 1125.000],
  ["M9", 80.120, 1131.000],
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
