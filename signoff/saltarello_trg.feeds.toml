# Written by flow/top_feeds.tcl from the top's power grid (make top-feeds).
# Supply pads of 16.0 um, 7 x 4 a rail at 47.0 x 40.6 um

[power]
sources.VDD = [
    ["M9", 17.120, 14.284],
    ["M9", 17.120, 18.284],
    ["M9", 17.120, 22.284],
    ["M9", 17.120, 26.284],
    ["M9", 8.480, 14.284],
    ["M9", 8.480, 18.284],
    ["M9", 8.480, 22.284],
    ["M9", 8.480, 26.284],
    ["M9", 17.120, 54.851],
    ["M9", 17.120, 58.851],
    ["M9", 17.120, 62.851],
    ["M9", 17.120, 66.851],
    ["M9", 8.480, 54.851],
    ["M9", 8.480, 58.851],
    ["M9", 8.480, 62.851],
    ["M9", 8.480, 66.851],
    ["M9", 17.120, 95.419],
    ["M9", 17.120, 99.419],
    ["M9", 17.120, 103.419],
    ["M9", 17.120, 107.419],
    ["M9", 8.480, 95.419],
    ["M9", 8.480, 99.419],
    ["M9", 8.480, 103.419],
    ["M9", 8.480, 107.419],
    ["M9", 17.120, 135.986],
    ["M9", 17.120, 139.986],
    ["M9", 17.120, 143.986],
    ["M9", 17.120, 147.986],
    ["M9", 8.480, 135.986],
    ["M9", 8.480, 139.986],
    ["M9", 8.480, 143.986],
    ["M9", 8.480, 147.986],
    ["M9", 60.320, 14.284],
    ["M9", 60.320, 18.284],
    ["M9", 60.320, 22.284],
    ["M9", 60.320, 26.284],
    ["M9", 51.680, 14.284],
    ["M9", 51.680, 18.284],
    ["M9", 51.680, 22.284],
    ["M9", 51.680, 26.284],
    ["M9", 60.320, 54.851],
    ["M9", 60.320, 58.851],
    ["M9", 60.320, 62.851],
    ["M9", 60.320, 66.851],
    ["M9", 51.680, 54.851],
    ["M9", 51.680, 58.851],
    ["M9", 51.680, 62.851],
    ["M9", 51.680, 66.851],
    ["M9", 60.320, 95.419],
    ["M9", 60.320, 99.419],
    ["M9", 60.320, 103.419],
    ["M9", 60.320, 107.419],
    ["M9", 51.680, 95.419],
    ["M9", 51.680, 99.419],
    ["M9", 51.680, 103.419],
    ["M9", 51.680, 107.419],
    ["M9", 60.320, 135.986],
    ["M9", 60.320, 139.986],
    ["M9", 60.320, 143.986],
    ["M9", 60.320, 147.986],
    ["M9", 51.680, 135.986],
    ["M9", 51.680, 139.986],
    ["M9", 51.680, 143.986],
    ["M9", 51.680, 147.986],
    ["M9", 112.160, 14.284],
    ["M9", 112.160, 18.284],
    ["M9", 112.160, 22.284],
    ["M9", 112.160, 26.284],
    ["M9", 103.520, 14.284],
    ["M9", 103.520, 18.284],
    ["M9", 103.520, 22.284],
    ["M9", 103.520, 26.284],
    ["M9", 112.160, 54.851],
    ["M9", 112.160, 58.851],
    ["M9", 112.160, 62.851],
    ["M9", 112.160, 66.851],
    ["M9", 103.520, 54.851],
    ["M9", 103.520, 58.851],
    ["M9", 103.520, 62.851],
    ["M9", 103.520, 66.851],
    ["M9", 112.160, 95.419],
    ["M9", 112.160, 99.419],
    ["M9", 112.160, 103.419],
    ["M9", 112.160, 107.419],
    ["M9", 103.520, 95.419],
    ["M9", 103.520, 99.419],
    ["M9", 103.520, 103.419],
    ["M9", 103.520, 107.419],
    ["M9", 112.160, 135.986],
    ["M9", 112.160, 139.986],
    ["M9", 112.160, 143.986],
    ["M9", 112.160, 147.986],
    ["M9", 103.520, 135.986],
    ["M9", 103.520, 139.986],
    ["M9", 103.520, 143.986],
    ["M9", 103.520, 147.986],
    ["M9", 155.360, 14.284],
    ["M9", 155.360, 18.284],
    ["M9", 155.360, 22.284],
    ["M9", 155.360, 26.284],
    ["M9", 146.720, 14.284],
    ["M9", 146.720, 18.284],
    ["M9", 146.720, 22.284],
    ["M9", 146.720, 26.284],
    ["M9", 155.360, 54.851],
    ["M9", 155.360, 58.851],
    ["M9", 155.360, 62.851],
    ["M9", 155.360, 66.851],
    ["M9", 146.720, 54.851],
    ["M9", 146.720, 58.851],
    ["M9", 146.720, 62.851],
    ["M9", 146.720, 66.851],
    ["M9", 155.360, 95.419],
    ["M9", 155.360, 99.419],
    ["M9", 155.360, 103.419],
    ["M9", 155.360, 107.419],
    ["M9", 146.720, 95.419],
    ["M9", 146.720, 99.419],
    ["M9", 146.720, 103.419],
    ["M9", 146.720, 107.419],
    ["M9", 155.360, 135.986],
    ["M9", 155.360, 139.986],
    ["M9", 155.360, 143.986],
    ["M9", 155.360, 147.986],
    ["M9", 146.720, 135.986],
    ["M9", 146.720, 139.986],
    ["M9", 146.720, 143.986],
    ["M9", 146.720, 147.986],
    ["M9", 207.200, 14.284],
    ["M9", 207.200, 18.284],
    ["M9", 207.200, 22.284],
    ["M9", 207.200, 26.284],
    ["M9", 198.560, 14.284],
    ["M9", 198.560, 18.284],
    ["M9", 198.560, 22.284],
    ["M9", 198.560, 26.284],
    ["M9", 207.200, 54.851],
    ["M9", 207.200, 58.851],
    ["M9", 207.200, 62.851],
    ["M9", 207.200, 66.851],
    ["M9", 198.560, 54.851],
    ["M9", 198.560, 58.851],
    ["M9", 198.560, 62.851],
    ["M9", 198.560, 66.851],
    ["M9", 207.200, 95.419],
    ["M9", 207.200, 99.419],
    ["M9", 207.200, 103.419],
    ["M9", 207.200, 107.419],
    ["M9", 198.560, 95.419],
    ["M9", 198.560, 99.419],
    ["M9", 198.560, 103.419],
    ["M9", 198.560, 107.419],
    ["M9", 207.200, 135.986],
    ["M9", 207.200, 139.986],
    ["M9", 207.200, 143.986],
    ["M9", 207.200, 147.986],
    ["M9", 198.560, 135.986],
    ["M9", 198.560, 139.986],
    ["M9", 198.560, 143.986],
    ["M9", 198.560, 147.986],
    ["M9", 250.400, 14.284],
    ["M9", 250.400, 18.284],
    ["M9", 250.400, 22.284],
    ["M9", 250.400, 26.284],
    ["M9", 241.760, 14.284],
    ["M9", 241.760, 18.284],
    ["M9", 241.760, 22.284],
    ["M9", 241.760, 26.284],
    ["M9", 250.400, 54.851],
    ["M9", 250.400, 58.851],
    ["M9", 250.400, 62.851],
    ["M9", 250.400, 66.851],
    ["M9", 241.760, 54.851],
    ["M9", 241.760, 58.851],
    ["M9", 241.760, 62.851],
    ["M9", 241.760, 66.851],
    ["M9", 250.400, 95.419],
    ["M9", 250.400, 99.419],
    ["M9", 250.400, 103.419],
    ["M9", 250.400, 107.419],
    ["M9", 241.760, 95.419],
    ["M9", 241.760, 99.419],
    ["M9", 241.760, 103.419],
    ["M9", 241.760, 107.419],
    ["M9", 250.400, 135.986],
    ["M9", 250.400, 139.986],
    ["M9", 250.400, 143.986],
    ["M9", 250.400, 147.986],
    ["M9", 241.760, 135.986],
    ["M9", 241.760, 139.986],
    ["M9", 241.760, 143.986],
    ["M9", 241.760, 147.986],
    ["M9", 293.600, 14.284],
    ["M9", 293.600, 18.284],
    ["M9", 293.600, 22.284],
    ["M9", 293.600, 26.284],
    ["M9", 293.600, 54.851],
    ["M9", 293.600, 58.851],
    ["M9", 293.600, 62.851],
    ["M9", 293.600, 66.851],
    ["M9", 293.600, 95.419],
    ["M9", 293.600, 99.419],
    ["M9", 293.600, 103.419],
    ["M9", 293.600, 107.419],
    ["M9", 293.600, 135.986],
    ["M9", 293.600, 139.986],
    ["M9", 293.600, 143.986],
    ["M9", 293.600, 147.986],
]
sources.VSS = [
    ["M9", 38.720, 14.284],
    ["M9", 38.720, 18.284],
    ["M9", 38.720, 22.284],
    ["M9", 38.720, 26.284],
    ["M9", 30.080, 14.284],
    ["M9", 30.080, 18.284],
    ["M9", 30.080, 22.284],
    ["M9", 30.080, 26.284],
    ["M9", 38.720, 54.851],
    ["M9", 38.720, 58.851],
    ["M9", 38.720, 62.851],
    ["M9", 38.720, 66.851],
    ["M9", 30.080, 54.851],
    ["M9", 30.080, 58.851],
    ["M9", 30.080, 62.851],
    ["M9", 30.080, 66.851],
    ["M9", 38.720, 95.419],
    ["M9", 38.720, 99.419],
    ["M9", 38.720, 103.419],
    ["M9", 38.720, 107.419],
    ["M9", 30.080, 95.419],
    ["M9", 30.080, 99.419],
    ["M9", 30.080, 103.419],
    ["M9", 30.080, 107.419],
    ["M9", 38.720, 135.986],
    ["M9", 38.720, 139.986],
    ["M9", 38.720, 143.986],
    ["M9", 38.720, 147.986],
    ["M9", 30.080, 135.986],
    ["M9", 30.080, 139.986],
    ["M9", 30.080, 143.986],
    ["M9", 30.080, 147.986],
    ["M9", 81.920, 14.284],
    ["M9", 81.920, 18.284],
    ["M9", 81.920, 22.284],
    ["M9", 81.920, 26.284],
    ["M9", 81.920, 54.851],
    ["M9", 81.920, 58.851],
    ["M9", 81.920, 62.851],
    ["M9", 81.920, 66.851],
    ["M9", 81.920, 95.419],
    ["M9", 81.920, 99.419],
    ["M9", 81.920, 103.419],
    ["M9", 81.920, 107.419],
    ["M9", 81.920, 135.986],
    ["M9", 81.920, 139.986],
    ["M9", 81.920, 143.986],
    ["M9", 81.920, 147.986],
    ["M9", 133.760, 14.284],
    ["M9", 133.760, 18.284],
    ["M9", 133.760, 22.284],
    ["M9", 133.760, 26.284],
    ["M9", 125.120, 14.284],
    ["M9", 125.120, 18.284],
    ["M9", 125.120, 22.284],
    ["M9", 125.120, 26.284],
    ["M9", 133.760, 54.851],
    ["M9", 133.760, 58.851],
    ["M9", 133.760, 62.851],
    ["M9", 133.760, 66.851],
    ["M9", 125.120, 54.851],
    ["M9", 125.120, 58.851],
    ["M9", 125.120, 62.851],
    ["M9", 125.120, 66.851],
    ["M9", 133.760, 95.419],
    ["M9", 133.760, 99.419],
    ["M9", 133.760, 103.419],
    ["M9", 133.760, 107.419],
    ["M9", 125.120, 95.419],
    ["M9", 125.120, 99.419],
    ["M9", 125.120, 103.419],
    ["M9", 125.120, 107.419],
    ["M9", 133.760, 135.986],
    ["M9", 133.760, 139.986],
    ["M9", 133.760, 143.986],
    ["M9", 133.760, 147.986],
    ["M9", 125.120, 135.986],
    ["M9", 125.120, 139.986],
    ["M9", 125.120, 143.986],
    ["M9", 125.120, 147.986],
    ["M9", 176.960, 14.284],
    ["M9", 176.960, 18.284],
    ["M9", 176.960, 22.284],
    ["M9", 176.960, 26.284],
    ["M9", 176.960, 54.851],
    ["M9", 176.960, 58.851],
    ["M9", 176.960, 62.851],
    ["M9", 176.960, 66.851],
    ["M9", 176.960, 95.419],
    ["M9", 176.960, 99.419],
    ["M9", 176.960, 103.419],
    ["M9", 176.960, 107.419],
    ["M9", 176.960, 135.986],
    ["M9", 176.960, 139.986],
    ["M9", 176.960, 143.986],
    ["M9", 176.960, 147.986],
    ["M9", 228.800, 14.284],
    ["M9", 228.800, 18.284],
    ["M9", 228.800, 22.284],
    ["M9", 228.800, 26.284],
    ["M9", 220.160, 14.284],
    ["M9", 220.160, 18.284],
    ["M9", 220.160, 22.284],
    ["M9", 220.160, 26.284],
    ["M9", 228.800, 54.851],
    ["M9", 228.800, 58.851],
    ["M9", 228.800, 62.851],
    ["M9", 228.800, 66.851],
    ["M9", 220.160, 54.851],
    ["M9", 220.160, 58.851],
    ["M9", 220.160, 62.851],
    ["M9", 220.160, 66.851],
    ["M9", 228.800, 95.419],
    ["M9", 228.800, 99.419],
    ["M9", 228.800, 103.419],
    ["M9", 228.800, 107.419],
    ["M9", 220.160, 95.419],
    ["M9", 220.160, 99.419],
    ["M9", 220.160, 103.419],
    ["M9", 220.160, 107.419],
    ["M9", 228.800, 135.986],
    ["M9", 228.800, 139.986],
    ["M9", 228.800, 143.986],
    ["M9", 228.800, 147.986],
    ["M9", 220.160, 135.986],
    ["M9", 220.160, 139.986],
    ["M9", 220.160, 143.986],
    ["M9", 220.160, 147.986],
    ["M9", 272.000, 14.284],
    ["M9", 272.000, 18.284],
    ["M9", 272.000, 22.284],
    ["M9", 272.000, 26.284],
    ["M9", 263.360, 14.284],
    ["M9", 263.360, 18.284],
    ["M9", 263.360, 22.284],
    ["M9", 263.360, 26.284],
    ["M9", 272.000, 54.851],
    ["M9", 272.000, 58.851],
    ["M9", 272.000, 62.851],
    ["M9", 272.000, 66.851],
    ["M9", 263.360, 54.851],
    ["M9", 263.360, 58.851],
    ["M9", 263.360, 62.851],
    ["M9", 263.360, 66.851],
    ["M9", 272.000, 95.419],
    ["M9", 272.000, 99.419],
    ["M9", 272.000, 103.419],
    ["M9", 272.000, 107.419],
    ["M9", 263.360, 95.419],
    ["M9", 263.360, 99.419],
    ["M9", 263.360, 103.419],
    ["M9", 263.360, 107.419],
    ["M9", 272.000, 135.986],
    ["M9", 272.000, 139.986],
    ["M9", 272.000, 143.986],
    ["M9", 272.000, 147.986],
    ["M9", 263.360, 135.986],
    ["M9", 263.360, 139.986],
    ["M9", 263.360, 143.986],
    ["M9", 263.360, 147.986],
    ["M9", 323.840, 14.284],
    ["M9", 323.840, 18.284],
    ["M9", 323.840, 22.284],
    ["M9", 323.840, 26.284],
    ["M9", 315.200, 14.284],
    ["M9", 315.200, 18.284],
    ["M9", 315.200, 22.284],
    ["M9", 315.200, 26.284],
    ["M9", 323.840, 54.851],
    ["M9", 323.840, 58.851],
    ["M9", 323.840, 62.851],
    ["M9", 323.840, 66.851],
    ["M9", 315.200, 54.851],
    ["M9", 315.200, 58.851],
    ["M9", 315.200, 62.851],
    ["M9", 315.200, 66.851],
    ["M9", 323.840, 95.419],
    ["M9", 323.840, 99.419],
    ["M9", 323.840, 103.419],
    ["M9", 323.840, 107.419],
    ["M9", 315.200, 95.419],
    ["M9", 315.200, 99.419],
    ["M9", 315.200, 103.419],
    ["M9", 315.200, 107.419],
    ["M9", 323.840, 135.986],
    ["M9", 323.840, 139.986],
    ["M9", 323.840, 143.986],
    ["M9", 323.840, 147.986],
    ["M9", 315.200, 135.986],
    ["M9", 315.200, 139.986],
    ["M9", 315.200, 143.986],
    ["M9", 315.200, 147.986],
]
