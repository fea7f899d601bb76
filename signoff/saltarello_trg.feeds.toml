# Written by flow/top_feeds.tcl from the top's power grid (make top-feeds).
# Supply pads of 16.0 um, 7 x 4 a rail at 48.0 x 41.5 um

[power]
sources.VDD = [
    ["M9", 17.120, 14.756],
    ["M9", 17.120, 18.756],
    ["M9", 17.120, 22.756],
    ["M9", 17.120, 26.756],
    ["M9", 8.480, 14.756],
    ["M9", 8.480, 18.756],
    ["M9", 8.480, 22.756],
    ["M9", 8.480, 26.756],
    ["M9", 17.120, 56.269],
    ["M9", 17.120, 60.269],
    ["M9", 17.120, 64.269],
    ["M9", 17.120, 68.269],
    ["M9", 8.480, 56.269],
    ["M9", 8.480, 60.269],
    ["M9", 8.480, 64.269],
    ["M9", 8.480, 68.269],
    ["M9", 17.120, 97.781],
    ["M9", 17.120, 101.781],
    ["M9", 17.120, 105.781],
    ["M9", 17.120, 109.781],
    ["M9", 8.480, 97.781],
    ["M9", 8.480, 101.781],
    ["M9", 8.480, 105.781],
    ["M9", 8.480, 109.781],
    ["M9", 17.120, 139.294],
    ["M9", 17.120, 143.294],
    ["M9", 17.120, 147.294],
    ["M9", 17.120, 151.294],
    ["M9", 8.480, 139.294],
    ["M9", 8.480, 143.294],
    ["M9", 8.480, 147.294],
    ["M9", 8.480, 151.294],
    ["M9", 60.320, 14.756],
    ["M9", 60.320, 18.756],
    ["M9", 60.320, 22.756],
    ["M9", 60.320, 26.756],
    ["M9", 60.320, 56.269],
    ["M9", 60.320, 60.269],
    ["M9", 60.320, 64.269],
    ["M9", 60.320, 68.269],
    ["M9", 60.320, 97.781],
    ["M9", 60.320, 101.781],
    ["M9", 60.320, 105.781],
    ["M9", 60.320, 109.781],
    ["M9", 60.320, 139.294],
    ["M9", 60.320, 143.294],
    ["M9", 60.320, 147.294],
    ["M9", 60.320, 151.294],
    ["M9", 112.160, 14.756],
    ["M9", 112.160, 18.756],
    ["M9", 112.160, 22.756],
    ["M9", 112.160, 26.756],
    ["M9", 103.520, 14.756],
    ["M9", 103.520, 18.756],
    ["M9", 103.520, 22.756],
    ["M9", 103.520, 26.756],
    ["M9", 112.160, 56.269],
    ["M9", 112.160, 60.269],
    ["M9", 112.160, 64.269],
    ["M9", 112.160, 68.269],
    ["M9", 103.520, 56.269],
    ["M9", 103.520, 60.269],
    ["M9", 103.520, 64.269],
    ["M9", 103.520, 68.269],
    ["M9", 112.160, 97.781],
    ["M9", 112.160, 101.781],
    ["M9", 112.160, 105.781],
    ["M9", 112.160, 109.781],
    ["M9", 103.520, 97.781],
    ["M9", 103.520, 101.781],
    ["M9", 103.520, 105.781],
    ["M9", 103.520, 109.781],
    ["M9", 112.160, 139.294],
    ["M9", 112.160, 143.294],
    ["M9", 112.160, 147.294],
    ["M9", 112.160, 151.294],
    ["M9", 103.520, 139.294],
    ["M9", 103.520, 143.294],
    ["M9", 103.520, 147.294],
    ["M9", 103.520, 151.294],
    ["M9", 164.000, 14.756],
    ["M9", 164.000, 18.756],
    ["M9", 164.000, 22.756],
    ["M9", 164.000, 26.756],
    ["M9", 155.360, 14.756],
    ["M9", 155.360, 18.756],
    ["M9", 155.360, 22.756],
    ["M9", 155.360, 26.756],
    ["M9", 164.000, 56.269],
    ["M9", 164.000, 60.269],
    ["M9", 164.000, 64.269],
    ["M9", 164.000, 68.269],
    ["M9", 155.360, 56.269],
    ["M9", 155.360, 60.269],
    ["M9", 155.360, 64.269],
    ["M9", 155.360, 68.269],
    ["M9", 164.000, 97.781],
    ["M9", 164.000, 101.781],
    ["M9", 164.000, 105.781],
    ["M9", 164.000, 109.781],
    ["M9", 155.360, 97.781],
    ["M9", 155.360, 101.781],
    ["M9", 155.360, 105.781],
    ["M9", 155.360, 109.781],
    ["M9", 164.000, 139.294],
    ["M9", 164.000, 143.294],
    ["M9", 164.000, 147.294],
    ["M9", 164.000, 151.294],
    ["M9", 155.360, 139.294],
    ["M9", 155.360, 143.294],
    ["M9", 155.360, 147.294],
    ["M9", 155.360, 151.294],
    ["M9", 207.200, 14.756],
    ["M9", 207.200, 18.756],
    ["M9", 207.200, 22.756],
    ["M9", 207.200, 26.756],
    ["M9", 198.560, 14.756],
    ["M9", 198.560, 18.756],
    ["M9", 198.560, 22.756],
    ["M9", 198.560, 26.756],
    ["M9", 207.200, 56.269],
    ["M9", 207.200, 60.269],
    ["M9", 207.200, 64.269],
    ["M9", 207.200, 68.269],
    ["M9", 198.560, 56.269],
    ["M9", 198.560, 60.269],
    ["M9", 198.560, 64.269],
    ["M9", 198.560, 68.269],
    ["M9", 207.200, 97.781],
    ["M9", 207.200, 101.781],
    ["M9", 207.200, 105.781],
    ["M9", 207.200, 109.781],
    ["M9", 198.560, 97.781],
    ["M9", 198.560, 101.781],
    ["M9", 198.560, 105.781],
    ["M9", 198.560, 109.781],
    ["M9", 207.200, 139.294],
    ["M9", 207.200, 143.294],
    ["M9", 207.200, 147.294],
    ["M9", 207.200, 151.294],
    ["M9", 198.560, 139.294],
    ["M9", 198.560, 143.294],
    ["M9", 198.560, 147.294],
    ["M9", 198.560, 151.294],
    ["M9", 259.040, 14.756],
    ["M9", 259.040, 18.756],
    ["M9", 259.040, 22.756],
    ["M9", 259.040, 26.756],
    ["M9", 250.400, 14.756],
    ["M9", 250.400, 18.756],
    ["M9", 250.400, 22.756],
    ["M9", 250.400, 26.756],
    ["M9", 259.040, 56.269],
    ["M9", 259.040, 60.269],
    ["M9", 259.040, 64.269],
    ["M9", 259.040, 68.269],
    ["M9", 250.400, 56.269],
    ["M9", 250.400, 60.269],
    ["M9", 250.400, 64.269],
    ["M9", 250.400, 68.269],
    ["M9", 259.040, 97.781],
    ["M9", 259.040, 101.781],
    ["M9", 259.040, 105.781],
    ["M9", 259.040, 109.781],
    ["M9", 250.400, 97.781],
    ["M9", 250.400, 101.781],
    ["M9", 250.400, 105.781],
    ["M9", 250.400, 109.781],
    ["M9", 259.040, 139.294],
    ["M9", 259.040, 143.294],
    ["M9", 259.040, 147.294],
    ["M9", 259.040, 151.294],
    ["M9", 250.400, 139.294],
    ["M9", 250.400, 143.294],
    ["M9", 250.400, 147.294],
    ["M9", 250.400, 151.294],
    ["M9", 302.240, 14.756],
    ["M9", 302.240, 18.756],
    ["M9", 302.240, 22.756],
    ["M9", 302.240, 26.756],
    ["M9", 293.600, 14.756],
    ["M9", 293.600, 18.756],
    ["M9", 293.600, 22.756],
    ["M9", 293.600, 26.756],
    ["M9", 302.240, 56.269],
    ["M9", 302.240, 60.269],
    ["M9", 302.240, 64.269],
    ["M9", 302.240, 68.269],
    ["M9", 293.600, 56.269],
    ["M9", 293.600, 60.269],
    ["M9", 293.600, 64.269],
    ["M9", 293.600, 68.269],
    ["M9", 302.240, 97.781],
    ["M9", 302.240, 101.781],
    ["M9", 302.240, 105.781],
    ["M9", 302.240, 109.781],
    ["M9", 293.600, 97.781],
    ["M9", 293.600, 101.781],
    ["M9", 293.600, 105.781],
    ["M9", 293.600, 109.781],
    ["M9", 302.240, 139.294],
    ["M9", 302.240, 143.294],
    ["M9", 302.240, 147.294],
    ["M9", 302.240, 151.294],
    ["M9", 293.600, 139.294],
    ["M9", 293.600, 143.294],
    ["M9", 293.600, 147.294],
    ["M9", 293.600, 151.294],
]
sources.VSS = [
    ["M9", 38.720, 14.756],
    ["M9", 38.720, 18.756],
    ["M9", 38.720, 22.756],
    ["M9", 38.720, 26.756],
    ["M9", 30.080, 14.756],
    ["M9", 30.080, 18.756],
    ["M9", 30.080, 22.756],
    ["M9", 30.080, 26.756],
    ["M9", 38.720, 56.269],
    ["M9", 38.720, 60.269],
    ["M9", 38.720, 64.269],
    ["M9", 38.720, 68.269],
    ["M9", 30.080, 56.269],
    ["M9", 30.080, 60.269],
    ["M9", 30.080, 64.269],
    ["M9", 30.080, 68.269],
    ["M9", 38.720, 97.781],
    ["M9", 38.720, 101.781],
    ["M9", 38.720, 105.781],
    ["M9", 38.720, 109.781],
    ["M9", 30.080, 97.781],
    ["M9", 30.080, 101.781],
    ["M9", 30.080, 105.781],
    ["M9", 30.080, 109.781],
    ["M9", 38.720, 139.294],
    ["M9", 38.720, 143.294],
    ["M9", 38.720, 147.294],
    ["M9", 38.720, 151.294],
    ["M9", 30.080, 139.294],
    ["M9", 30.080, 143.294],
    ["M9", 30.080, 147.294],
    ["M9", 30.080, 151.294],
    ["M9", 90.560, 14.756],
    ["M9", 90.560, 18.756],
    ["M9", 90.560, 22.756],
    ["M9", 90.560, 26.756],
    ["M9", 81.920, 14.756],
    ["M9", 81.920, 18.756],
    ["M9", 81.920, 22.756],
    ["M9", 81.920, 26.756],
    ["M9", 90.560, 56.269],
    ["M9", 90.560, 60.269],
    ["M9", 90.560, 64.269],
    ["M9", 90.560, 68.269],
    ["M9", 81.920, 56.269],
    ["M9", 81.920, 60.269],
    ["M9", 81.920, 64.269],
    ["M9", 81.920, 68.269],
    ["M9", 90.560, 97.781],
    ["M9", 90.560, 101.781],
    ["M9", 90.560, 105.781],
    ["M9", 90.560, 109.781],
    ["M9", 81.920, 97.781],
    ["M9", 81.920, 101.781],
    ["M9", 81.920, 105.781],
    ["M9", 81.920, 109.781],
    ["M9", 90.560, 139.294],
    ["M9", 90.560, 143.294],
    ["M9", 90.560, 147.294],
    ["M9", 90.560, 151.294],
    ["M9", 81.920, 139.294],
    ["M9", 81.920, 143.294],
    ["M9", 81.920, 147.294],
    ["M9", 81.920, 151.294],
    ["M9", 133.760, 14.756],
    ["M9", 133.760, 18.756],
    ["M9", 133.760, 22.756],
    ["M9", 133.760, 26.756],
    ["M9", 125.120, 14.756],
    ["M9", 125.120, 18.756],
    ["M9", 125.120, 22.756],
    ["M9", 125.120, 26.756],
    ["M9", 133.760, 56.269],
    ["M9", 133.760, 60.269],
    ["M9", 133.760, 64.269],
    ["M9", 133.760, 68.269],
    ["M9", 125.120, 56.269],
    ["M9", 125.120, 60.269],
    ["M9", 125.120, 64.269],
    ["M9", 125.120, 68.269],
    ["M9", 133.760, 97.781],
    ["M9", 133.760, 101.781],
    ["M9", 133.760, 105.781],
    ["M9", 133.760, 109.781],
    ["M9", 125.120, 97.781],
    ["M9", 125.120, 101.781],
    ["M9", 125.120, 105.781],
    ["M9", 125.120, 109.781],
    ["M9", 133.760, 139.294],
    ["M9", 133.760, 143.294],
    ["M9", 133.760, 147.294],
    ["M9", 133.760, 151.294],
    ["M9", 125.120, 139.294],
    ["M9", 125.120, 143.294],
    ["M9", 125.120, 147.294],
    ["M9", 125.120, 151.294],
    ["M9", 185.600, 14.756],
    ["M9", 185.600, 18.756],
    ["M9", 185.600, 22.756],
    ["M9", 185.600, 26.756],
    ["M9", 176.960, 14.756],
    ["M9", 176.960, 18.756],
    ["M9", 176.960, 22.756],
    ["M9", 176.960, 26.756],
    ["M9", 185.600, 56.269],
    ["M9", 185.600, 60.269],
    ["M9", 185.600, 64.269],
    ["M9", 185.600, 68.269],
    ["M9", 176.960, 56.269],
    ["M9", 176.960, 60.269],
    ["M9", 176.960, 64.269],
    ["M9", 176.960, 68.269],
    ["M9", 185.600, 97.781],
    ["M9", 185.600, 101.781],
    ["M9", 185.600, 105.781],
    ["M9", 185.600, 109.781],
    ["M9", 176.960, 97.781],
    ["M9", 176.960, 101.781],
    ["M9", 176.960, 105.781],
    ["M9", 176.960, 109.781],
    ["M9", 185.600, 139.294],
    ["M9", 185.600, 143.294],
    ["M9", 185.600, 147.294],
    ["M9", 185.600, 151.294],
    ["M9", 176.960, 139.294],
    ["M9", 176.960, 143.294],
    ["M9", 176.960, 147.294],
    ["M9", 176.960, 151.294],
    ["M9", 228.800, 14.756],
    ["M9", 228.800, 18.756],
    ["M9", 228.800, 22.756],
    ["M9", 228.800, 26.756],
    ["M9", 220.160, 14.756],
    ["M9", 220.160, 18.756],
    ["M9", 220.160, 22.756],
    ["M9", 220.160, 26.756],
    ["M9", 228.800, 56.269],
    ["M9", 228.800, 60.269],
    ["M9", 228.800, 64.269],
    ["M9", 228.800, 68.269],
    ["M9", 220.160, 56.269],
    ["M9", 220.160, 60.269],
    ["M9", 220.160, 64.269],
    ["M9", 220.160, 68.269],
    ["M9", 228.800, 97.781],
    ["M9", 228.800, 101.781],
    ["M9", 228.800, 105.781],
    ["M9", 228.800, 109.781],
    ["M9", 220.160, 97.781],
    ["M9", 220.160, 101.781],
    ["M9", 220.160, 105.781],
    ["M9", 220.160, 109.781],
    ["M9", 228.800, 139.294],
    ["M9", 228.800, 143.294],
    ["M9", 228.800, 147.294],
    ["M9", 228.800, 151.294],
    ["M9", 220.160, 139.294],
    ["M9", 220.160, 143.294],
    ["M9", 220.160, 147.294],
    ["M9", 220.160, 151.294],
    ["M9", 280.640, 14.756],
    ["M9", 280.640, 18.756],
    ["M9", 280.640, 22.756],
    ["M9", 280.640, 26.756],
    ["M9", 272.000, 14.756],
    ["M9", 272.000, 18.756],
    ["M9", 272.000, 22.756],
    ["M9", 272.000, 26.756],
    ["M9", 280.640, 56.269],
    ["M9", 280.640, 60.269],
    ["M9", 280.640, 64.269],
    ["M9", 280.640, 68.269],
    ["M9", 272.000, 56.269],
    ["M9", 272.000, 60.269],
    ["M9", 272.000, 64.269],
    ["M9", 272.000, 68.269],
    ["M9", 280.640, 97.781],
    ["M9", 280.640, 101.781],
    ["M9", 280.640, 105.781],
    ["M9", 280.640, 109.781],
    ["M9", 272.000, 97.781],
    ["M9", 272.000, 101.781],
    ["M9", 272.000, 105.781],
    ["M9", 272.000, 109.781],
    ["M9", 280.640, 139.294],
    ["M9", 280.640, 143.294],
    ["M9", 280.640, 147.294],
    ["M9", 280.640, 151.294],
    ["M9", 272.000, 139.294],
    ["M9", 272.000, 143.294],
    ["M9", 272.000, 147.294],
    ["M9", 272.000, 151.294],
    ["M9", 323.840, 14.756],
    ["M9", 323.840, 18.756],
    ["M9", 323.840, 22.756],
    ["M9", 323.840, 26.756],
    ["M9", 323.840, 56.269],
    ["M9", 323.840, 60.269],
    ["M9", 323.840, 64.269],
    ["M9", 323.840, 68.269],
    ["M9", 323.840, 97.781],
    ["M9", 323.840, 101.781],
    ["M9", 323.840, 105.781],
    ["M9", 323.840, 109.781],
    ["M9", 323.840, 139.294],
    ["M9", 323.840, 143.294],
    ["M9", 323.840, 147.294],
    ["M9", 323.840, 151.294],
]
