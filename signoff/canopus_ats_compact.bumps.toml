# Canopus-ATS bump feed points of the 262.4 x 158.76 um die, the compact part
# Written by scripts/bump_sources.py from the final DEF (make bumps). One 50 um bump array
# centred across, 32.35 um below the north edge, its south-west bump at (31.20, 26.41) um,
# VDD and VSS alternating. A feed point is where an M9 strap crosses a 16 um pad.
[power]
sources.VDD = [["M9", 37.280, 18.410], ["M9", 37.280, 22.410], ["M9", 37.280, 26.410], ["M9", 37.280, 30.410], ["M9", 37.280, 34.410], ["M9", 30.880, 18.410], ["M9", 30.880, 22.410], ["M9", 30.880, 26.410], ["M9", 30.880, 30.410], ["M9", 30.880, 34.410], ["M9", 24.480, 18.410], ["M9", 24.480, 22.410], ["M9", 24.480, 26.410], ["M9", 24.480, 30.410], ["M9", 24.480, 34.410], ["M9", 133.280, 18.410], ["M9", 133.280, 22.410], ["M9", 133.280, 26.410], ["M9", 133.280, 30.410], ["M9", 133.280, 34.410], ["M9", 126.880, 18.410], ["M9", 126.880, 22.410], ["M9", 126.880, 26.410], ["M9", 126.880, 30.410], ["M9", 126.880, 34.410], ["M9", 235.680, 18.410], ["M9", 235.680, 22.410], ["M9", 235.680, 26.410], ["M9", 235.680, 30.410], ["M9", 235.680, 34.410], ["M9", 229.280, 18.410], ["M9", 229.280, 22.410], ["M9", 229.280, 26.410], ["M9", 229.280, 30.410], ["M9", 229.280, 34.410], ["M9", 88.480, 68.410], ["M9", 88.480, 72.410], ["M9", 88.480, 76.410], ["M9", 88.480, 80.410], ["M9", 88.480, 84.410], ["M9", 82.080, 68.410], ["M9", 82.080, 72.410], ["M9", 82.080, 76.410], ["M9", 82.080, 80.410], ["M9", 82.080, 84.410], ["M9", 75.680, 68.410], ["M9", 75.680, 72.410], ["M9", 75.680, 76.410], ["M9", 75.680, 80.410], ["M9", 75.680, 84.410], ["M9", 184.480, 68.410], ["M9", 184.480, 72.410], ["M9", 184.480, 76.410], ["M9", 184.480, 80.410], ["M9", 184.480, 84.410], ["M9", 178.080, 68.410], ["M9", 178.080, 72.410], ["M9", 178.080, 76.410], ["M9", 178.080, 80.410], ["M9", 178.080, 84.410], ["M9", 37.280, 118.410], ["M9", 37.280, 122.410], ["M9", 37.280, 126.410], ["M9", 37.280, 130.410], ["M9", 37.280, 134.410], ["M9", 30.880, 118.410], ["M9", 30.880, 122.410], ["M9", 30.880, 126.410], ["M9", 30.880, 130.410], ["M9", 30.880, 134.410], ["M9", 24.480, 118.410], ["M9", 24.480, 122.410], ["M9", 24.480, 126.410], ["M9", 24.480, 130.410], ["M9", 24.480, 134.410], ["M9", 133.280, 118.410], ["M9", 133.280, 122.410], ["M9", 133.280, 126.410], ["M9", 133.280, 130.410], ["M9", 133.280, 134.410], ["M9", 126.880, 118.410], ["M9", 126.880, 122.410], ["M9", 126.880, 126.410], ["M9", 126.880, 130.410], ["M9", 126.880, 134.410], ["M9", 235.680, 118.410], ["M9", 235.680, 122.410], ["M9", 235.680, 126.410], ["M9", 235.680, 130.410], ["M9", 235.680, 134.410], ["M9", 229.280, 118.410], ["M9", 229.280, 122.410], ["M9", 229.280, 126.410], ["M9", 229.280, 130.410], ["M9", 229.280, 134.410]]
sources.VSS = [["M9", 85.280, 18.410], ["M9", 85.280, 22.410], ["M9", 85.280, 26.410], ["M9", 85.280, 30.410], ["M9", 85.280, 34.410], ["M9", 78.880, 18.410], ["M9", 78.880, 22.410], ["M9", 78.880, 26.410], ["M9", 78.880, 30.410], ["M9", 78.880, 34.410], ["M9", 187.680, 18.410], ["M9", 187.680, 22.410], ["M9", 187.680, 26.410], ["M9", 187.680, 30.410], ["M9", 187.680, 34.410], ["M9", 181.280, 18.410], ["M9", 181.280, 22.410], ["M9", 181.280, 26.410], ["M9", 181.280, 30.410], ["M9", 181.280, 34.410], ["M9", 174.880, 18.410], ["M9", 174.880, 22.410], ["M9", 174.880, 26.410], ["M9", 174.880, 30.410], ["M9", 174.880, 34.410], ["M9", 34.080, 68.410], ["M9", 34.080, 72.410], ["M9", 34.080, 76.410], ["M9", 34.080, 80.410], ["M9", 34.080, 84.410], ["M9", 27.680, 68.410], ["M9", 27.680, 72.410], ["M9", 27.680, 76.410], ["M9", 27.680, 80.410], ["M9", 27.680, 84.410], ["M9", 136.480, 68.410], ["M9", 136.480, 72.410], ["M9", 136.480, 76.410], ["M9", 136.480, 80.410], ["M9", 136.480, 84.410], ["M9", 130.080, 68.410], ["M9", 130.080, 72.410], ["M9", 130.080, 76.410], ["M9", 130.080, 80.410], ["M9", 130.080, 84.410], ["M9", 123.680, 68.410], ["M9", 123.680, 72.410], ["M9", 123.680, 76.410], ["M9", 123.680, 80.410], ["M9", 123.680, 84.410], ["M9", 238.880, 68.410], ["M9", 238.880, 72.410], ["M9", 238.880, 76.410], ["M9", 238.880, 80.410], ["M9", 238.880, 84.410], ["M9", 232.480, 68.410], ["M9", 232.480, 72.410], ["M9", 232.480, 76.410], ["M9", 232.480, 80.410], ["M9", 232.480, 84.410], ["M9", 226.080, 68.410], ["M9", 226.080, 72.410], ["M9", 226.080, 76.410], ["M9", 226.080, 80.410], ["M9", 226.080, 84.410], ["M9", 85.280, 118.410], ["M9", 85.280, 122.410], ["M9", 85.280, 126.410], ["M9", 85.280, 130.410], ["M9", 85.280, 134.410], ["M9", 78.880, 118.410], ["M9", 78.880, 122.410], ["M9", 78.880, 126.410], ["M9", 78.880, 130.410], ["M9", 78.880, 134.410], ["M9", 187.680, 118.410], ["M9", 187.680, 122.410], ["M9", 187.680, 126.410], ["M9", 187.680, 130.410], ["M9", 187.680, 134.410], ["M9", 181.280, 118.410], ["M9", 181.280, 122.410], ["M9", 181.280, 126.410], ["M9", 181.280, 130.410], ["M9", 181.280, 134.410], ["M9", 174.880, 118.410], ["M9", 174.880, 122.410], ["M9", 174.880, 126.410], ["M9", 174.880, 130.410], ["M9", 174.880, 134.410]]
