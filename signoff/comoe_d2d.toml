include = "signoff/comoe_d2d.limits.toml"
design = "designs/comoe_d2d.json"
# Detailed checks of a full-size level run past the default time-outs.
patience = 3

# build folders, which a trial can point elsewhere with -D
[vars]
top_build = "build/comoe_d2d"
slice_views = "build/comoe_slice/views"
slice_gds = "build/comoe_slice/6_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The kit's model ORs writes into the old word, so the slice's own model stands in.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]


[files]
synth = "$top_build/1_synth.v"
odb = "$top_build/6_final.odb"
gds = "$top_build/6_final_merged.gds"

[power]
# Written by flow/comoe_d2d/bump_sources.tcl: bumps on a 50 um grid per rail, 25 um apart over both ends and the PHY, pads 16 um wide
sources.VDD = [
  ["M9", 51.540, 6.000],
  ["M9", 46.140, 6.000],
  ["M9", 40.740, 6.000],
  ["M9", 51.540, 19.000],
  ["M9", 51.540, 25.000],
  ["M9", 51.540, 31.000],
  ["M9", 46.140, 19.000],
  ["M9", 46.140, 25.000],
  ["M9", 46.140, 31.000],
  ["M9", 40.740, 19.000],
  ["M9", 40.740, 25.000],
  ["M9", 40.740, 31.000],
  ["M9", 51.540, 44.000],
  ["M9", 51.540, 50.000],
  ["M9", 51.540, 56.000],
  ["M9", 46.140, 44.000],
  ["M9", 46.140, 50.000],
  ["M9", 46.140, 56.000],
  ["M9", 40.740, 44.000],
  ["M9", 40.740, 50.000],
  ["M9", 40.740, 56.000],
  ["M9", 51.540, 69.000],
  ["M9", 51.540, 75.000],
  ["M9", 51.540, 81.000],
  ["M9", 46.140, 69.000],
  ["M9", 46.140, 75.000],
  ["M9", 46.140, 81.000],
  ["M9", 40.740, 69.000],
  ["M9", 40.740, 75.000],
  ["M9", 40.740, 81.000],
  ["M9", 51.540, 119.000],
  ["M9", 51.540, 125.000],
  ["M9", 51.540, 131.000],
  ["M9", 46.140, 119.000],
  ["M9", 46.140, 125.000],
  ["M9", 46.140, 131.000],
  ["M9", 40.740, 119.000],
  ["M9", 40.740, 125.000],
  ["M9", 40.740, 131.000],
  ["M9", 51.540, 169.000],
  ["M9", 51.540, 175.000],
  ["M9", 51.540, 181.000],
  ["M9", 46.140, 169.000],
  ["M9", 46.140, 175.000],
  ["M9", 46.140, 181.000],
  ["M9", 40.740, 169.000],
  ["M9", 40.740, 175.000],
  ["M9", 40.740, 181.000],
  ["M9", 51.540, 219.000],
  ["M9", 51.540, 225.000],
  ["M9", 51.540, 231.000],
  ["M9", 46.140, 219.000],
  ["M9", 46.140, 225.000],
  ["M9", 46.140, 231.000],
  ["M9", 40.740, 219.000],
  ["M9", 40.740, 225.000],
  ["M9", 40.740, 231.000],
  ["M9", 51.540, 269.000],
  ["M9", 51.540, 275.000],
  ["M9", 51.540, 281.000],
  ["M9", 46.140, 269.000],
  ["M9", 46.140, 275.000],
  ["M9", 46.140, 281.000],
  ["M9", 40.740, 269.000],
  ["M9", 40.740, 275.000],
  ["M9", 40.740, 281.000],
  ["M9", 51.540, 319.000],
  ["M9", 51.540, 325.000],
  ["M9", 51.540, 331.000],
  ["M9", 46.140, 319.000],
  ["M9", 46.140, 325.000],
  ["M9", 46.140, 331.000],
  ["M9", 40.740, 319.000],
  ["M9", 40.740, 325.000],
  ["M9", 40.740, 331.000],
  ["M9", 51.540, 369.000],
  ["M9", 51.540, 375.000],
  ["M9", 51.540, 381.000],
  ["M9", 46.140, 369.000],
  ["M9", 46.140, 375.000],
  ["M9", 46.140, 381.000],
  ["M9", 40.740, 369.000],
  ["M9", 40.740, 375.000],
  ["M9", 40.740, 381.000],
  ["M9", 51.540, 419.000],
  ["M9", 51.540, 425.000],
  ["M9", 51.540, 431.000],
  ["M9", 46.140, 419.000],
  ["M9", 46.140, 425.000],
  ["M9", 46.140, 431.000],
  ["M9", 40.740, 419.000],
  ["M9", 40.740, 425.000],
  ["M9", 40.740, 431.000],
  ["M9", 51.540, 469.000],
  ["M9", 51.540, 475.000],
  ["M9", 51.540, 481.000],
  ["M9", 46.140, 469.000],
  ["M9", 46.140, 475.000],
  ["M9", 46.140, 481.000],
  ["M9", 40.740, 469.000],
  ["M9", 40.740, 475.000],
  ["M9", 40.740, 481.000],
  ["M9", 51.540, 519.000],
  ["M9", 51.540, 525.000],
  ["M9", 51.540, 531.000],
  ["M9", 46.140, 519.000],
  ["M9", 46.140, 525.000],
  ["M9", 46.140, 531.000],
  ["M9", 40.740, 519.000],
  ["M9", 40.740, 525.000],
  ["M9", 40.740, 531.000],
  ["M9", 51.540, 569.000],
  ["M9", 51.540, 575.000],
  ["M9", 51.540, 581.000],
  ["M9", 46.140, 569.000],
  ["M9", 46.140, 575.000],
  ["M9", 46.140, 581.000],
  ["M9", 40.740, 569.000],
  ["M9", 40.740, 575.000],
  ["M9", 40.740, 581.000],
  ["M9", 51.540, 619.000],
  ["M9", 51.540, 625.000],
  ["M9", 51.540, 631.000],
  ["M9", 46.140, 619.000],
  ["M9", 46.140, 625.000],
  ["M9", 46.140, 631.000],
  ["M9", 40.740, 619.000],
  ["M9", 40.740, 625.000],
  ["M9", 40.740, 631.000],
  ["M9", 51.540, 669.000],
  ["M9", 51.540, 675.000],
  ["M9", 51.540, 681.000],
  ["M9", 46.140, 669.000],
  ["M9", 46.140, 675.000],
  ["M9", 46.140, 681.000],
  ["M9", 40.740, 669.000],
  ["M9", 40.740, 675.000],
  ["M9", 40.740, 681.000],
  ["M9", 51.540, 719.000],
  ["M9", 51.540, 725.000],
  ["M9", 51.540, 731.000],
  ["M9", 46.140, 719.000],
  ["M9", 46.140, 725.000],
  ["M9", 46.140, 731.000],
  ["M9", 40.740, 719.000],
  ["M9", 40.740, 725.000],
  ["M9", 40.740, 731.000],
  ["M9", 51.540, 769.000],
  ["M9", 51.540, 775.000],
  ["M9", 51.540, 781.000],
  ["M9", 46.140, 769.000],
  ["M9", 46.140, 775.000],
  ["M9", 46.140, 781.000],
  ["M9", 40.740, 769.000],
  ["M9", 40.740, 775.000],
  ["M9", 40.740, 781.000],
  ["M9", 51.540, 819.000],
  ["M9", 51.540, 825.000],
  ["M9", 51.540, 831.000],
  ["M9", 46.140, 819.000],
  ["M9", 46.140, 825.000],
  ["M9", 46.140, 831.000],
  ["M9", 40.740, 819.000],
  ["M9", 40.740, 825.000],
  ["M9", 40.740, 831.000],
  ["M9", 51.540, 869.000],
  ["M9", 51.540, 875.000],
  ["M9", 51.540, 881.000],
  ["M9", 46.140, 869.000],
  ["M9", 46.140, 875.000],
  ["M9", 46.140, 881.000],
  ["M9", 40.740, 869.000],
  ["M9", 40.740, 875.000],
  ["M9", 40.740, 881.000],
  ["M9", 51.540, 919.000],
  ["M9", 51.540, 925.000],
  ["M9", 51.540, 931.000],
  ["M9", 46.140, 919.000],
  ["M9", 46.140, 925.000],
  ["M9", 46.140, 931.000],
  ["M9", 40.740, 919.000],
  ["M9", 40.740, 925.000],
  ["M9", 40.740, 931.000],
  ["M9", 51.540, 969.000],
  ["M9", 51.540, 975.000],
  ["M9", 51.540, 981.000],
  ["M9", 46.140, 969.000],
  ["M9", 46.140, 975.000],
  ["M9", 46.140, 981.000],
  ["M9", 40.740, 969.000],
  ["M9", 40.740, 975.000],
  ["M9", 40.740, 981.000],
  ["M9", 51.540, 1019.000],
  ["M9", 51.540, 1025.000],
  ["M9", 51.540, 1031.000],
  ["M9", 46.140, 1019.000],
  ["M9", 46.140, 1025.000],
  ["M9", 46.140, 1031.000],
  ["M9", 40.740, 1019.000],
  ["M9", 40.740, 1025.000],
  ["M9", 40.740, 1031.000],
  ["M9", 51.540, 1069.000],
  ["M9", 51.540, 1075.000],
  ["M9", 51.540, 1081.000],
  ["M9", 46.140, 1069.000],
  ["M9", 46.140, 1075.000],
  ["M9", 46.140, 1081.000],
  ["M9", 40.740, 1069.000],
  ["M9", 40.740, 1075.000],
  ["M9", 40.740, 1081.000],
  ["M9", 51.540, 1094.000],
  ["M9", 51.540, 1100.000],
  ["M9", 51.540, 1106.000],
  ["M9", 46.140, 1094.000],
  ["M9", 46.140, 1100.000],
  ["M9", 46.140, 1106.000],
  ["M9", 40.740, 1094.000],
  ["M9", 40.740, 1100.000],
  ["M9", 40.740, 1106.000],
  ["M9", 51.540, 1119.000],
  ["M9", 51.540, 1125.000],
  ["M9", 46.140, 1119.000],
  ["M9", 46.140, 1125.000],
  ["M9", 40.740, 1119.000],
  ["M9", 40.740, 1125.000],
  ["M9", 100.140, 6.000],
  ["M9", 94.740, 6.000],
  ["M9", 89.340, 6.000],
  ["M9", 100.140, 19.000],
  ["M9", 100.140, 25.000],
  ["M9", 100.140, 31.000],
  ["M9", 94.740, 19.000],
  ["M9", 94.740, 25.000],
  ["M9", 94.740, 31.000],
  ["M9", 89.340, 19.000],
  ["M9", 89.340, 25.000],
  ["M9", 89.340, 31.000],
  ["M9", 100.140, 44.000],
  ["M9", 100.140, 50.000],
  ["M9", 100.140, 56.000],
  ["M9", 94.740, 44.000],
  ["M9", 94.740, 50.000],
  ["M9", 94.740, 56.000],
  ["M9", 89.340, 44.000],
  ["M9", 89.340, 50.000],
  ["M9", 89.340, 56.000],
  ["M9", 100.140, 69.000],
  ["M9", 100.140, 75.000],
  ["M9", 100.140, 81.000],
  ["M9", 94.740, 69.000],
  ["M9", 94.740, 75.000],
  ["M9", 94.740, 81.000],
  ["M9", 89.340, 69.000],
  ["M9", 89.340, 75.000],
  ["M9", 89.340, 81.000],
  ["M9", 100.140, 119.000],
  ["M9", 100.140, 125.000],
  ["M9", 100.140, 131.000],
  ["M9", 94.740, 119.000],
  ["M9", 94.740, 125.000],
  ["M9", 94.740, 131.000],
  ["M9", 89.340, 119.000],
  ["M9", 89.340, 125.000],
  ["M9", 89.340, 131.000],
  ["M9", 100.140, 169.000],
  ["M9", 100.140, 175.000],
  ["M9", 100.140, 181.000],
  ["M9", 94.740, 169.000],
  ["M9", 94.740, 175.000],
  ["M9", 94.740, 181.000],
  ["M9", 89.340, 169.000],
  ["M9", 89.340, 175.000],
  ["M9", 89.340, 181.000],
  ["M9", 100.140, 219.000],
  ["M9", 100.140, 225.000],
  ["M9", 100.140, 231.000],
  ["M9", 94.740, 219.000],
  ["M9", 94.740, 225.000],
  ["M9", 94.740, 231.000],
  ["M9", 89.340, 219.000],
  ["M9", 89.340, 225.000],
  ["M9", 89.340, 231.000],
  ["M9", 100.140, 269.000],
  ["M9", 100.140, 275.000],
  ["M9", 100.140, 281.000],
  ["M9", 94.740, 269.000],
  ["M9", 94.740, 275.000],
  ["M9", 94.740, 281.000],
  ["M9", 89.340, 269.000],
  ["M9", 89.340, 275.000],
  ["M9", 89.340, 281.000],
  ["M9", 100.140, 319.000],
  ["M9", 100.140, 325.000],
  ["M9", 100.140, 331.000],
  ["M9", 94.740, 319.000],
  ["M9", 94.740, 325.000],
  ["M9", 94.740, 331.000],
  ["M9", 89.340, 319.000],
  ["M9", 89.340, 325.000],
  ["M9", 89.340, 331.000],
  ["M9", 100.140, 369.000],
  ["M9", 100.140, 375.000],
  ["M9", 100.140, 381.000],
  ["M9", 94.740, 369.000],
  ["M9", 94.740, 375.000],
  ["M9", 94.740, 381.000],
  ["M9", 89.340, 369.000],
  ["M9", 89.340, 375.000],
  ["M9", 89.340, 381.000],
  ["M9", 100.140, 419.000],
  ["M9", 100.140, 425.000],
  ["M9", 100.140, 431.000],
  ["M9", 94.740, 419.000],
  ["M9", 94.740, 425.000],
  ["M9", 94.740, 431.000],
  ["M9", 89.340, 419.000],
  ["M9", 89.340, 425.000],
  ["M9", 89.340, 431.000],
  ["M9", 100.140, 469.000],
  ["M9", 100.140, 475.000],
  ["M9", 100.140, 481.000],
  ["M9", 94.740, 469.000],
  ["M9", 94.740, 475.000],
  ["M9", 94.740, 481.000],
  ["M9", 89.340, 469.000],
  ["M9", 89.340, 475.000],
  ["M9", 89.340, 481.000],
  ["M9", 100.140, 519.000],
  ["M9", 100.140, 525.000],
  ["M9", 100.140, 531.000],
  ["M9", 94.740, 519.000],
  ["M9", 94.740, 525.000],
  ["M9", 94.740, 531.000],
  ["M9", 89.340, 519.000],
  ["M9", 89.340, 525.000],
  ["M9", 89.340, 531.000],
  ["M9", 100.140, 569.000],
  ["M9", 100.140, 575.000],
  ["M9", 100.140, 581.000],
  ["M9", 94.740, 569.000],
  ["M9", 94.740, 575.000],
  ["M9", 94.740, 581.000],
  ["M9", 89.340, 569.000],
  ["M9", 89.340, 575.000],
  ["M9", 89.340, 581.000],
  ["M9", 100.140, 619.000],
  ["M9", 100.140, 625.000],
  ["M9", 100.140, 631.000],
  ["M9", 94.740, 619.000],
  ["M9", 94.740, 625.000],
  ["M9", 94.740, 631.000],
  ["M9", 89.340, 619.000],
  ["M9", 89.340, 625.000],
  ["M9", 89.340, 631.000],
  ["M9", 100.140, 669.000],
  ["M9", 100.140, 675.000],
  ["M9", 100.140, 681.000],
  ["M9", 94.740, 669.000],
  ["M9", 94.740, 675.000],
  ["M9", 94.740, 681.000],
  ["M9", 89.340, 669.000],
  ["M9", 89.340, 675.000],
  ["M9", 89.340, 681.000],
  ["M9", 100.140, 719.000],
  ["M9", 100.140, 725.000],
  ["M9", 100.140, 731.000],
  ["M9", 94.740, 719.000],
  ["M9", 94.740, 725.000],
  ["M9", 94.740, 731.000],
  ["M9", 89.340, 719.000],
  ["M9", 89.340, 725.000],
  ["M9", 89.340, 731.000],
  ["M9", 100.140, 769.000],
  ["M9", 100.140, 775.000],
  ["M9", 100.140, 781.000],
  ["M9", 94.740, 769.000],
  ["M9", 94.740, 775.000],
  ["M9", 94.740, 781.000],
  ["M9", 89.340, 769.000],
  ["M9", 89.340, 775.000],
  ["M9", 89.340, 781.000],
  ["M9", 100.140, 819.000],
  ["M9", 100.140, 825.000],
  ["M9", 100.140, 831.000],
  ["M9", 94.740, 819.000],
  ["M9", 94.740, 825.000],
  ["M9", 94.740, 831.000],
  ["M9", 89.340, 819.000],
  ["M9", 89.340, 825.000],
  ["M9", 89.340, 831.000],
  ["M9", 100.140, 869.000],
  ["M9", 100.140, 875.000],
  ["M9", 100.140, 881.000],
  ["M9", 94.740, 869.000],
  ["M9", 94.740, 875.000],
  ["M9", 94.740, 881.000],
  ["M9", 89.340, 869.000],
  ["M9", 89.340, 875.000],
  ["M9", 89.340, 881.000],
  ["M9", 100.140, 919.000],
  ["M9", 100.140, 925.000],
  ["M9", 100.140, 931.000],
  ["M9", 94.740, 919.000],
  ["M9", 94.740, 925.000],
  ["M9", 94.740, 931.000],
  ["M9", 89.340, 919.000],
  ["M9", 89.340, 925.000],
  ["M9", 89.340, 931.000],
  ["M9", 100.140, 969.000],
  ["M9", 100.140, 975.000],
  ["M9", 100.140, 981.000],
  ["M9", 94.740, 969.000],
  ["M9", 94.740, 975.000],
  ["M9", 94.740, 981.000],
  ["M9", 89.340, 969.000],
  ["M9", 89.340, 975.000],
  ["M9", 89.340, 981.000],
  ["M9", 100.140, 1019.000],
  ["M9", 100.140, 1025.000],
  ["M9", 100.140, 1031.000],
  ["M9", 94.740, 1019.000],
  ["M9", 94.740, 1025.000],
  ["M9", 94.740, 1031.000],
  ["M9", 89.340, 1019.000],
  ["M9", 89.340, 1025.000],
  ["M9", 89.340, 1031.000],
  ["M9", 100.140, 1069.000],
  ["M9", 100.140, 1075.000],
  ["M9", 100.140, 1081.000],
  ["M9", 94.740, 1069.000],
  ["M9", 94.740, 1075.000],
  ["M9", 94.740, 1081.000],
  ["M9", 89.340, 1069.000],
  ["M9", 89.340, 1075.000],
  ["M9", 89.340, 1081.000],
  ["M9", 100.140, 1094.000],
  ["M9", 100.140, 1100.000],
  ["M9", 100.140, 1106.000],
  ["M9", 94.740, 1094.000],
  ["M9", 94.740, 1100.000],
  ["M9", 94.740, 1106.000],
  ["M9", 89.340, 1094.000],
  ["M9", 89.340, 1100.000],
  ["M9", 89.340, 1106.000],
  ["M9", 100.140, 1119.000],
  ["M9", 100.140, 1125.000],
  ["M9", 94.740, 1119.000],
  ["M9", 94.740, 1125.000],
  ["M9", 89.340, 1119.000],
  ["M9", 89.340, 1125.000],
]
sources.VSS = [
  ["M9", 27.240, 6.000],
  ["M9", 21.840, 6.000],
  ["M9", 16.440, 6.000],
  ["M9", 27.240, 19.000],
  ["M9", 27.240, 25.000],
  ["M9", 27.240, 31.000],
  ["M9", 21.840, 19.000],
  ["M9", 21.840, 25.000],
  ["M9", 21.840, 31.000],
  ["M9", 16.440, 19.000],
  ["M9", 16.440, 25.000],
  ["M9", 16.440, 31.000],
  ["M9", 27.240, 44.000],
  ["M9", 27.240, 50.000],
  ["M9", 27.240, 56.000],
  ["M9", 21.840, 44.000],
  ["M9", 21.840, 50.000],
  ["M9", 21.840, 56.000],
  ["M9", 16.440, 44.000],
  ["M9", 16.440, 50.000],
  ["M9", 16.440, 56.000],
  ["M9", 27.240, 94.000],
  ["M9", 27.240, 100.000],
  ["M9", 27.240, 106.000],
  ["M9", 21.840, 94.000],
  ["M9", 21.840, 100.000],
  ["M9", 21.840, 106.000],
  ["M9", 16.440, 94.000],
  ["M9", 16.440, 100.000],
  ["M9", 16.440, 106.000],
  ["M9", 27.240, 144.000],
  ["M9", 27.240, 150.000],
  ["M9", 27.240, 156.000],
  ["M9", 21.840, 144.000],
  ["M9", 21.840, 150.000],
  ["M9", 21.840, 156.000],
  ["M9", 16.440, 144.000],
  ["M9", 16.440, 150.000],
  ["M9", 16.440, 156.000],
  ["M9", 27.240, 194.000],
  ["M9", 27.240, 200.000],
  ["M9", 27.240, 206.000],
  ["M9", 21.840, 194.000],
  ["M9", 21.840, 200.000],
  ["M9", 21.840, 206.000],
  ["M9", 16.440, 194.000],
  ["M9", 16.440, 200.000],
  ["M9", 16.440, 206.000],
  ["M9", 27.240, 244.000],
  ["M9", 27.240, 250.000],
  ["M9", 27.240, 256.000],
  ["M9", 21.840, 244.000],
  ["M9", 21.840, 250.000],
  ["M9", 21.840, 256.000],
  ["M9", 16.440, 244.000],
  ["M9", 16.440, 250.000],
  ["M9", 16.440, 256.000],
  ["M9", 27.240, 294.000],
  ["M9", 27.240, 300.000],
  ["M9", 27.240, 306.000],
  ["M9", 21.840, 294.000],
  ["M9", 21.840, 300.000],
  ["M9", 21.840, 306.000],
  ["M9", 16.440, 294.000],
  ["M9", 16.440, 300.000],
  ["M9", 16.440, 306.000],
  ["M9", 27.240, 344.000],
  ["M9", 27.240, 350.000],
  ["M9", 27.240, 356.000],
  ["M9", 21.840, 344.000],
  ["M9", 21.840, 350.000],
  ["M9", 21.840, 356.000],
  ["M9", 16.440, 344.000],
  ["M9", 16.440, 350.000],
  ["M9", 16.440, 356.000],
  ["M9", 27.240, 394.000],
  ["M9", 27.240, 400.000],
  ["M9", 27.240, 406.000],
  ["M9", 21.840, 394.000],
  ["M9", 21.840, 400.000],
  ["M9", 21.840, 406.000],
  ["M9", 16.440, 394.000],
  ["M9", 16.440, 400.000],
  ["M9", 16.440, 406.000],
  ["M9", 27.240, 444.000],
  ["M9", 27.240, 450.000],
  ["M9", 27.240, 456.000],
  ["M9", 21.840, 444.000],
  ["M9", 21.840, 450.000],
  ["M9", 21.840, 456.000],
  ["M9", 16.440, 444.000],
  ["M9", 16.440, 450.000],
  ["M9", 16.440, 456.000],
  ["M9", 27.240, 494.000],
  ["M9", 27.240, 500.000],
  ["M9", 27.240, 506.000],
  ["M9", 21.840, 494.000],
  ["M9", 21.840, 500.000],
  ["M9", 21.840, 506.000],
  ["M9", 16.440, 494.000],
  ["M9", 16.440, 500.000],
  ["M9", 16.440, 506.000],
  ["M9", 27.240, 544.000],
  ["M9", 27.240, 550.000],
  ["M9", 27.240, 556.000],
  ["M9", 21.840, 544.000],
  ["M9", 21.840, 550.000],
  ["M9", 21.840, 556.000],
  ["M9", 16.440, 544.000],
  ["M9", 16.440, 550.000],
  ["M9", 16.440, 556.000],
  ["M9", 27.240, 594.000],
  ["M9", 27.240, 600.000],
  ["M9", 27.240, 606.000],
  ["M9", 21.840, 594.000],
  ["M9", 21.840, 600.000],
  ["M9", 21.840, 606.000],
  ["M9", 16.440, 594.000],
  ["M9", 16.440, 600.000],
  ["M9", 16.440, 606.000],
  ["M9", 27.240, 644.000],
  ["M9", 27.240, 650.000],
  ["M9", 27.240, 656.000],
  ["M9", 21.840, 644.000],
  ["M9", 21.840, 650.000],
  ["M9", 21.840, 656.000],
  ["M9", 16.440, 644.000],
  ["M9", 16.440, 650.000],
  ["M9", 16.440, 656.000],
  ["M9", 27.240, 694.000],
  ["M9", 27.240, 700.000],
  ["M9", 27.240, 706.000],
  ["M9", 21.840, 694.000],
  ["M9", 21.840, 700.000],
  ["M9", 21.840, 706.000],
  ["M9", 16.440, 694.000],
  ["M9", 16.440, 700.000],
  ["M9", 16.440, 706.000],
  ["M9", 27.240, 744.000],
  ["M9", 27.240, 750.000],
  ["M9", 27.240, 756.000],
  ["M9", 21.840, 744.000],
  ["M9", 21.840, 750.000],
  ["M9", 21.840, 756.000],
  ["M9", 16.440, 744.000],
  ["M9", 16.440, 750.000],
  ["M9", 16.440, 756.000],
  ["M9", 27.240, 794.000],
  ["M9", 27.240, 800.000],
  ["M9", 27.240, 806.000],
  ["M9", 21.840, 794.000],
  ["M9", 21.840, 800.000],
  ["M9", 21.840, 806.000],
  ["M9", 16.440, 794.000],
  ["M9", 16.440, 800.000],
  ["M9", 16.440, 806.000],
  ["M9", 27.240, 844.000],
  ["M9", 27.240, 850.000],
  ["M9", 27.240, 856.000],
  ["M9", 21.840, 844.000],
  ["M9", 21.840, 850.000],
  ["M9", 21.840, 856.000],
  ["M9", 16.440, 844.000],
  ["M9", 16.440, 850.000],
  ["M9", 16.440, 856.000],
  ["M9", 27.240, 894.000],
  ["M9", 27.240, 900.000],
  ["M9", 27.240, 906.000],
  ["M9", 21.840, 894.000],
  ["M9", 21.840, 900.000],
  ["M9", 21.840, 906.000],
  ["M9", 16.440, 894.000],
  ["M9", 16.440, 900.000],
  ["M9", 16.440, 906.000],
  ["M9", 27.240, 944.000],
  ["M9", 27.240, 950.000],
  ["M9", 27.240, 956.000],
  ["M9", 21.840, 944.000],
  ["M9", 21.840, 950.000],
  ["M9", 21.840, 956.000],
  ["M9", 16.440, 944.000],
  ["M9", 16.440, 950.000],
  ["M9", 16.440, 956.000],
  ["M9", 27.240, 994.000],
  ["M9", 27.240, 1000.000],
  ["M9", 27.240, 1006.000],
  ["M9", 21.840, 994.000],
  ["M9", 21.840, 1000.000],
  ["M9", 21.840, 1006.000],
  ["M9", 16.440, 994.000],
  ["M9", 16.440, 1000.000],
  ["M9", 16.440, 1006.000],
  ["M9", 27.240, 1044.000],
  ["M9", 27.240, 1050.000],
  ["M9", 27.240, 1056.000],
  ["M9", 21.840, 1044.000],
  ["M9", 21.840, 1050.000],
  ["M9", 21.840, 1056.000],
  ["M9", 16.440, 1044.000],
  ["M9", 16.440, 1050.000],
  ["M9", 16.440, 1056.000],
  ["M9", 27.240, 1069.000],
  ["M9", 27.240, 1075.000],
  ["M9", 27.240, 1081.000],
  ["M9", 21.840, 1069.000],
  ["M9", 21.840, 1075.000],
  ["M9", 21.840, 1081.000],
  ["M9", 16.440, 1069.000],
  ["M9", 16.440, 1075.000],
  ["M9", 16.440, 1081.000],
  ["M9", 27.240, 1094.000],
  ["M9", 27.240, 1100.000],
  ["M9", 27.240, 1106.000],
  ["M9", 21.840, 1094.000],
  ["M9", 21.840, 1100.000],
  ["M9", 21.840, 1106.000],
  ["M9", 16.440, 1094.000],
  ["M9", 16.440, 1100.000],
  ["M9", 16.440, 1106.000],
  ["M9", 27.280, 1131.000],
  ["M9", 27.240, 1119.000],
  ["M9", 27.240, 1125.000],
  ["M9", 21.840, 1119.000],
  ["M9", 21.840, 1125.000],
  ["M9", 16.440, 1119.000],
  ["M9", 16.440, 1125.000],
  ["M9", 27.280, 1144.000],
  ["M9", 27.280, 1150.000],
  ["M9", 27.280, 1156.000],
  ["M9", 27.280, 1169.000],
  ["M9", 27.280, 1175.000],
  ["M9", 27.280, 1181.000],
  ["M9", 75.840, 6.000],
  ["M9", 70.440, 6.000],
  ["M9", 65.040, 6.000],
  ["M9", 75.840, 19.000],
  ["M9", 75.840, 25.000],
  ["M9", 75.840, 31.000],
  ["M9", 70.440, 19.000],
  ["M9", 70.440, 25.000],
  ["M9", 70.440, 31.000],
  ["M9", 65.040, 19.000],
  ["M9", 65.040, 25.000],
  ["M9", 65.040, 31.000],
  ["M9", 75.840, 44.000],
  ["M9", 75.840, 50.000],
  ["M9", 75.840, 56.000],
  ["M9", 70.440, 44.000],
  ["M9", 70.440, 50.000],
  ["M9", 70.440, 56.000],
  ["M9", 65.040, 44.000],
  ["M9", 65.040, 50.000],
  ["M9", 65.040, 56.000],
  ["M9", 75.840, 94.000],
  ["M9", 75.840, 100.000],
  ["M9", 75.840, 106.000],
  ["M9", 70.440, 94.000],
  ["M9", 70.440, 100.000],
  ["M9", 70.440, 106.000],
  ["M9", 65.040, 94.000],
  ["M9", 65.040, 100.000],
  ["M9", 65.040, 106.000],
  ["M9", 75.840, 144.000],
  ["M9", 75.840, 150.000],
  ["M9", 75.840, 156.000],
  ["M9", 70.440, 144.000],
  ["M9", 70.440, 150.000],
  ["M9", 70.440, 156.000],
  ["M9", 65.040, 144.000],
  ["M9", 65.040, 150.000],
  ["M9", 65.040, 156.000],
  ["M9", 75.840, 194.000],
  ["M9", 75.840, 200.000],
  ["M9", 75.840, 206.000],
  ["M9", 70.440, 194.000],
  ["M9", 70.440, 200.000],
  ["M9", 70.440, 206.000],
  ["M9", 65.040, 194.000],
  ["M9", 65.040, 200.000],
  ["M9", 65.040, 206.000],
  ["M9", 75.840, 244.000],
  ["M9", 75.840, 250.000],
  ["M9", 75.840, 256.000],
  ["M9", 70.440, 244.000],
  ["M9", 70.440, 250.000],
  ["M9", 70.440, 256.000],
  ["M9", 65.040, 244.000],
  ["M9", 65.040, 250.000],
  ["M9", 65.040, 256.000],
  ["M9", 75.840, 294.000],
  ["M9", 75.840, 300.000],
  ["M9", 75.840, 306.000],
  ["M9", 70.440, 294.000],
  ["M9", 70.440, 300.000],
  ["M9", 70.440, 306.000],
  ["M9", 65.040, 294.000],
  ["M9", 65.040, 300.000],
  ["M9", 65.040, 306.000],
  ["M9", 75.840, 344.000],
  ["M9", 75.840, 350.000],
  ["M9", 75.840, 356.000],
  ["M9", 70.440, 344.000],
  ["M9", 70.440, 350.000],
  ["M9", 70.440, 356.000],
  ["M9", 65.040, 344.000],
  ["M9", 65.040, 350.000],
  ["M9", 65.040, 356.000],
  ["M9", 75.840, 394.000],
  ["M9", 75.840, 400.000],
  ["M9", 75.840, 406.000],
  ["M9", 70.440, 394.000],
  ["M9", 70.440, 400.000],
  ["M9", 70.440, 406.000],
  ["M9", 65.040, 394.000],
  ["M9", 65.040, 400.000],
  ["M9", 65.040, 406.000],
  ["M9", 75.840, 444.000],
  ["M9", 75.840, 450.000],
  ["M9", 75.840, 456.000],
  ["M9", 70.440, 444.000],
  ["M9", 70.440, 450.000],
  ["M9", 70.440, 456.000],
  ["M9", 65.040, 444.000],
  ["M9", 65.040, 450.000],
  ["M9", 65.040, 456.000],
  ["M9", 75.840, 494.000],
  ["M9", 75.840, 500.000],
  ["M9", 75.840, 506.000],
  ["M9", 70.440, 494.000],
  ["M9", 70.440, 500.000],
  ["M9", 70.440, 506.000],
  ["M9", 65.040, 494.000],
  ["M9", 65.040, 500.000],
  ["M9", 65.040, 506.000],
  ["M9", 75.840, 544.000],
  ["M9", 75.840, 550.000],
  ["M9", 75.840, 556.000],
  ["M9", 70.440, 544.000],
  ["M9", 70.440, 550.000],
  ["M9", 70.440, 556.000],
  ["M9", 65.040, 544.000],
  ["M9", 65.040, 550.000],
  ["M9", 65.040, 556.000],
  ["M9", 75.840, 594.000],
  ["M9", 75.840, 600.000],
  ["M9", 75.840, 606.000],
  ["M9", 70.440, 594.000],
  ["M9", 70.440, 600.000],
  ["M9", 70.440, 606.000],
  ["M9", 65.040, 594.000],
  ["M9", 65.040, 600.000],
  ["M9", 65.040, 606.000],
  ["M9", 75.840, 644.000],
  ["M9", 75.840, 650.000],
  ["M9", 75.840, 656.000],
  ["M9", 70.440, 644.000],
  ["M9", 70.440, 650.000],
  ["M9", 70.440, 656.000],
  ["M9", 65.040, 644.000],
  ["M9", 65.040, 650.000],
  ["M9", 65.040, 656.000],
  ["M9", 75.840, 694.000],
  ["M9", 75.840, 700.000],
  ["M9", 75.840, 706.000],
  ["M9", 70.440, 694.000],
  ["M9", 70.440, 700.000],
  ["M9", 70.440, 706.000],
  ["M9", 65.040, 694.000],
  ["M9", 65.040, 700.000],
  ["M9", 65.040, 706.000],
  ["M9", 75.840, 744.000],
  ["M9", 75.840, 750.000],
  ["M9", 75.840, 756.000],
  ["M9", 70.440, 744.000],
  ["M9", 70.440, 750.000],
  ["M9", 70.440, 756.000],
  ["M9", 65.040, 744.000],
  ["M9", 65.040, 750.000],
  ["M9", 65.040, 756.000],
  ["M9", 75.840, 794.000],
  ["M9", 75.840, 800.000],
  ["M9", 75.840, 806.000],
  ["M9", 70.440, 794.000],
  ["M9", 70.440, 800.000],
  ["M9", 70.440, 806.000],
  ["M9", 65.040, 794.000],
  ["M9", 65.040, 800.000],
  ["M9", 65.040, 806.000],
  ["M9", 75.840, 844.000],
  ["M9", 75.840, 850.000],
  ["M9", 75.840, 856.000],
  ["M9", 70.440, 844.000],
  ["M9", 70.440, 850.000],
  ["M9", 70.440, 856.000],
  ["M9", 65.040, 844.000],
  ["M9", 65.040, 850.000],
  ["M9", 65.040, 856.000],
  ["M9", 75.840, 894.000],
  ["M9", 75.840, 900.000],
  ["M9", 75.840, 906.000],
  ["M9", 70.440, 894.000],
  ["M9", 70.440, 900.000],
  ["M9", 70.440, 906.000],
  ["M9", 65.040, 894.000],
  ["M9", 65.040, 900.000],
  ["M9", 65.040, 906.000],
  ["M9", 75.840, 944.000],
  ["M9", 75.840, 950.000],
  ["M9", 75.840, 956.000],
  ["M9", 70.440, 944.000],
  ["M9", 70.440, 950.000],
  ["M9", 70.440, 956.000],
  ["M9", 65.040, 944.000],
  ["M9", 65.040, 950.000],
  ["M9", 65.040, 956.000],
  ["M9", 75.840, 994.000],
  ["M9", 75.840, 1000.000],
  ["M9", 75.840, 1006.000],
  ["M9", 70.440, 994.000],
  ["M9", 70.440, 1000.000],
  ["M9", 70.440, 1006.000],
  ["M9", 65.040, 994.000],
  ["M9", 65.040, 1000.000],
  ["M9", 65.040, 1006.000],
  ["M9", 75.840, 1044.000],
  ["M9", 75.840, 1050.000],
  ["M9", 75.840, 1056.000],
  ["M9", 70.440, 1044.000],
  ["M9", 70.440, 1050.000],
  ["M9", 70.440, 1056.000],
  ["M9", 65.040, 1044.000],
  ["M9", 65.040, 1050.000],
  ["M9", 65.040, 1056.000],
  ["M9", 75.840, 1069.000],
  ["M9", 75.840, 1075.000],
  ["M9", 75.840, 1081.000],
  ["M9", 70.440, 1069.000],
  ["M9", 70.440, 1075.000],
  ["M9", 70.440, 1081.000],
  ["M9", 65.040, 1069.000],
  ["M9", 65.040, 1075.000],
  ["M9", 65.040, 1081.000],
  ["M9", 75.840, 1094.000],
  ["M9", 75.840, 1100.000],
  ["M9", 75.840, 1106.000],
  ["M9", 70.440, 1094.000],
  ["M9", 70.440, 1100.000],
  ["M9", 70.440, 1106.000],
  ["M9", 65.040, 1094.000],
  ["M9", 65.040, 1100.000],
  ["M9", 65.040, 1106.000],
  ["M9", 65.080, 1131.000],
  ["M9", 70.480, 1131.000],
  ["M9", 75.880, 1131.000],
  ["M9", 75.840, 1119.000],
  ["M9", 75.840, 1125.000],
  ["M9", 70.440, 1119.000],
  ["M9", 70.440, 1125.000],
  ["M9", 65.040, 1119.000],
  ["M9", 65.040, 1125.000],
  ["M9", 75.880, 1144.000],
  ["M9", 75.880, 1150.000],
  ["M9", 75.880, 1156.000],
  ["M9", 70.480, 1144.000],
  ["M9", 70.480, 1150.000],
  ["M9", 70.480, 1156.000],
  ["M9", 65.080, 1144.000],
  ["M9", 65.080, 1150.000],
  ["M9", 65.080, 1156.000],
  ["M9", 75.880, 1169.000],
  ["M9", 75.880, 1175.000],
  ["M9", 75.880, 1181.000],
  ["M9", 70.480, 1169.000],
  ["M9", 70.480, 1175.000],
  ["M9", 70.480, 1181.000],
  ["M9", 65.080, 1169.000],
  ["M9", 65.080, 1175.000],
  ["M9", 65.080, 1181.000],
  ["M9", 124.440, 6.000],
  ["M9", 119.040, 6.000],
  ["M9", 113.640, 6.000],
  ["M9", 124.440, 19.000],
  ["M9", 124.440, 25.000],
  ["M9", 124.440, 31.000],
  ["M9", 119.040, 19.000],
  ["M9", 119.040, 25.000],
  ["M9", 119.040, 31.000],
  ["M9", 113.640, 19.000],
  ["M9", 113.640, 25.000],
  ["M9", 113.640, 31.000],
  ["M9", 124.440, 44.000],
  ["M9", 124.440, 50.000],
  ["M9", 124.440, 56.000],
  ["M9", 119.040, 44.000],
  ["M9", 119.040, 50.000],
  ["M9", 119.040, 56.000],
  ["M9", 113.640, 44.000],
  ["M9", 113.640, 50.000],
  ["M9", 113.640, 56.000],
  ["M9", 124.440, 94.000],
  ["M9", 124.440, 100.000],
  ["M9", 124.440, 106.000],
  ["M9", 119.040, 94.000],
  ["M9", 119.040, 100.000],
  ["M9", 119.040, 106.000],
  ["M9", 113.640, 94.000],
  ["M9", 113.640, 100.000],
  ["M9", 113.640, 106.000],
  ["M9", 124.440, 144.000],
  ["M9", 124.440, 150.000],
  ["M9", 124.440, 156.000],
  ["M9", 119.040, 144.000],
  ["M9", 119.040, 150.000],
  ["M9", 119.040, 156.000],
  ["M9", 113.640, 144.000],
  ["M9", 113.640, 150.000],
  ["M9", 113.640, 156.000],
  ["M9", 124.440, 194.000],
  ["M9", 124.440, 200.000],
  ["M9", 124.440, 206.000],
  ["M9", 119.040, 194.000],
  ["M9", 119.040, 200.000],
  ["M9", 119.040, 206.000],
  ["M9", 113.640, 194.000],
  ["M9", 113.640, 200.000],
  ["M9", 113.640, 206.000],
  ["M9", 124.440, 244.000],
  ["M9", 124.440, 250.000],
  ["M9", 124.440, 256.000],
  ["M9", 119.040, 244.000],
  ["M9", 119.040, 250.000],
  ["M9", 119.040, 256.000],
  ["M9", 113.640, 244.000],
  ["M9", 113.640, 250.000],
  ["M9", 113.640, 256.000],
  ["M9", 124.440, 294.000],
  ["M9", 124.440, 300.000],
  ["M9", 124.440, 306.000],
  ["M9", 119.040, 294.000],
  ["M9", 119.040, 300.000],
  ["M9", 119.040, 306.000],
  ["M9", 113.640, 294.000],
  ["M9", 113.640, 300.000],
  ["M9", 113.640, 306.000],
  ["M9", 124.440, 344.000],
  ["M9", 124.440, 350.000],
  ["M9", 124.440, 356.000],
  ["M9", 119.040, 344.000],
  ["M9", 119.040, 350.000],
  ["M9", 119.040, 356.000],
  ["M9", 113.640, 344.000],
  ["M9", 113.640, 350.000],
  ["M9", 113.640, 356.000],
  ["M9", 124.440, 394.000],
  ["M9", 124.440, 400.000],
  ["M9", 124.440, 406.000],
  ["M9", 119.040, 394.000],
  ["M9", 119.040, 400.000],
  ["M9", 119.040, 406.000],
  ["M9", 113.640, 394.000],
  ["M9", 113.640, 400.000],
  ["M9", 113.640, 406.000],
  ["M9", 124.440, 444.000],
  ["M9", 124.440, 450.000],
  ["M9", 124.440, 456.000],
  ["M9", 119.040, 444.000],
  ["M9", 119.040, 450.000],
  ["M9", 119.040, 456.000],
  ["M9", 113.640, 444.000],
  ["M9", 113.640, 450.000],
  ["M9", 113.640, 456.000],
  ["M9", 124.440, 494.000],
  ["M9", 124.440, 500.000],
  ["M9", 124.440, 506.000],
  ["M9", 119.040, 494.000],
  ["M9", 119.040, 500.000],
  ["M9", 119.040, 506.000],
  ["M9", 113.640, 494.000],
  ["M9", 113.640, 500.000],
  ["M9", 113.640, 506.000],
  ["M9", 124.440, 544.000],
  ["M9", 124.440, 550.000],
  ["M9", 124.440, 556.000],
  ["M9", 119.040, 544.000],
  ["M9", 119.040, 550.000],
  ["M9", 119.040, 556.000],
  ["M9", 113.640, 544.000],
  ["M9", 113.640, 550.000],
  ["M9", 113.640, 556.000],
  ["M9", 124.440, 594.000],
  ["M9", 124.440, 600.000],
  ["M9", 124.440, 606.000],
  ["M9", 119.040, 594.000],
  ["M9", 119.040, 600.000],
  ["M9", 119.040, 606.000],
  ["M9", 113.640, 594.000],
  ["M9", 113.640, 600.000],
  ["M9", 113.640, 606.000],
  ["M9", 124.440, 644.000],
  ["M9", 124.440, 650.000],
  ["M9", 124.440, 656.000],
  ["M9", 119.040, 644.000],
  ["M9", 119.040, 650.000],
  ["M9", 119.040, 656.000],
  ["M9", 113.640, 644.000],
  ["M9", 113.640, 650.000],
  ["M9", 113.640, 656.000],
  ["M9", 124.440, 694.000],
  ["M9", 124.440, 700.000],
  ["M9", 124.440, 706.000],
  ["M9", 119.040, 694.000],
  ["M9", 119.040, 700.000],
  ["M9", 119.040, 706.000],
  ["M9", 113.640, 694.000],
  ["M9", 113.640, 700.000],
  ["M9", 113.640, 706.000],
  ["M9", 124.440, 744.000],
  ["M9", 124.440, 750.000],
  ["M9", 124.440, 756.000],
  ["M9", 119.040, 744.000],
  ["M9", 119.040, 750.000],
  ["M9", 119.040, 756.000],
  ["M9", 113.640, 744.000],
  ["M9", 113.640, 750.000],
  ["M9", 113.640, 756.000],
  ["M9", 124.440, 794.000],
  ["M9", 124.440, 800.000],
  ["M9", 124.440, 806.000],
  ["M9", 119.040, 794.000],
  ["M9", 119.040, 800.000],
  ["M9", 119.040, 806.000],
  ["M9", 113.640, 794.000],
  ["M9", 113.640, 800.000],
  ["M9", 113.640, 806.000],
  ["M9", 124.440, 844.000],
  ["M9", 124.440, 850.000],
  ["M9", 124.440, 856.000],
  ["M9", 119.040, 844.000],
  ["M9", 119.040, 850.000],
  ["M9", 119.040, 856.000],
  ["M9", 113.640, 844.000],
  ["M9", 113.640, 850.000],
  ["M9", 113.640, 856.000],
  ["M9", 124.440, 894.000],
  ["M9", 124.440, 900.000],
  ["M9", 124.440, 906.000],
  ["M9", 119.040, 894.000],
  ["M9", 119.040, 900.000],
  ["M9", 119.040, 906.000],
  ["M9", 113.640, 894.000],
  ["M9", 113.640, 900.000],
  ["M9", 113.640, 906.000],
  ["M9", 124.440, 944.000],
  ["M9", 124.440, 950.000],
  ["M9", 124.440, 956.000],
  ["M9", 119.040, 944.000],
  ["M9", 119.040, 950.000],
  ["M9", 119.040, 956.000],
  ["M9", 113.640, 944.000],
  ["M9", 113.640, 950.000],
  ["M9", 113.640, 956.000],
  ["M9", 124.440, 994.000],
  ["M9", 124.440, 1000.000],
  ["M9", 124.440, 1006.000],
  ["M9", 119.040, 994.000],
  ["M9", 119.040, 1000.000],
  ["M9", 119.040, 1006.000],
  ["M9", 113.640, 994.000],
  ["M9", 113.640, 1000.000],
  ["M9", 113.640, 1006.000],
  ["M9", 124.440, 1044.000],
  ["M9", 124.440, 1050.000],
  ["M9", 124.440, 1056.000],
  ["M9", 119.040, 1044.000],
  ["M9", 119.040, 1050.000],
  ["M9", 119.040, 1056.000],
  ["M9", 113.640, 1044.000],
  ["M9", 113.640, 1050.000],
  ["M9", 113.640, 1056.000],
  ["M9", 124.440, 1069.000],
  ["M9", 124.440, 1075.000],
  ["M9", 124.440, 1081.000],
  ["M9", 119.040, 1069.000],
  ["M9", 119.040, 1075.000],
  ["M9", 119.040, 1081.000],
  ["M9", 113.640, 1069.000],
  ["M9", 113.640, 1075.000],
  ["M9", 113.640, 1081.000],
  ["M9", 124.440, 1094.000],
  ["M9", 124.440, 1100.000],
  ["M9", 124.440, 1106.000],
  ["M9", 119.040, 1094.000],
  ["M9", 119.040, 1100.000],
  ["M9", 119.040, 1106.000],
  ["M9", 113.640, 1094.000],
  ["M9", 113.640, 1100.000],
  ["M9", 113.640, 1106.000],
  ["M9", 113.680, 1131.000],
  ["M9", 124.440, 1119.000],
  ["M9", 124.440, 1125.000],
  ["M9", 119.040, 1119.000],
  ["M9", 119.040, 1125.000],
  ["M9", 113.640, 1119.000],
  ["M9", 113.640, 1125.000],
  ["M9", 113.680, 1144.000],
  ["M9", 113.680, 1150.000],
  ["M9", 113.680, 1156.000],
  ["M9", 113.680, 1169.000],
  ["M9", 113.680, 1175.000],
  ["M9", 113.680, 1181.000],
]
sources.VDDQ = [
  ["M9", 51.580, 1144.000],
  ["M9", 51.580, 1150.000],
  ["M9", 51.580, 1156.000],
  ["M9", 46.180, 1144.000],
  ["M9", 46.180, 1150.000],
  ["M9", 46.180, 1156.000],
  ["M9", 40.780, 1144.000],
  ["M9", 40.780, 1150.000],
  ["M9", 40.780, 1156.000],
  ["M9", 51.580, 1169.000],
  ["M9", 51.580, 1175.000],
  ["M9", 51.580, 1181.000],
  ["M9", 46.180, 1169.000],
  ["M9", 46.180, 1175.000],
  ["M9", 46.180, 1181.000],
  ["M9", 40.780, 1169.000],
  ["M9", 40.780, 1175.000],
  ["M9", 40.780, 1181.000],
  ["M9", 100.180, 1144.000],
  ["M9", 100.180, 1150.000],
  ["M9", 100.180, 1156.000],
  ["M9", 94.780, 1144.000],
  ["M9", 94.780, 1150.000],
  ["M9", 94.780, 1156.000],
  ["M9", 89.380, 1144.000],
  ["M9", 89.380, 1150.000],
  ["M9", 89.380, 1156.000],
  ["M9", 100.180, 1169.000],
  ["M9", 100.180, 1175.000],
  ["M9", 100.180, 1181.000],
  ["M9", 94.780, 1169.000],
  ["M9", 94.780, 1175.000],
  ["M9", 94.780, 1181.000],
  ["M9", 89.380, 1169.000],
  ["M9", 89.380, 1175.000],
  ["M9", 89.380, 1181.000],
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
lef = "$slice_views/comoe_slice.lef"
gds = "$slice_gds"
lib = { slow = "$slice_views/comoe_slice_SS.lib", typical = "$slice_views/comoe_slice_TT.lib", fast = "$slice_views/comoe_slice_FF.lib" }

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
