# Canopus-ATS bump feed points of the 262.4 x 164.70 um die, both speed grades
# Written by scripts/bump_sources.py from the final DEF (make bumps). One 50 um bump array
# centred on the die, its south-west bump at (31.20, 32.35) um,
# VDD and VSS alternating. A feed point is where an M9 strap crosses a 16 um pad.
[power]
sources.VDD = [["M9", 37.280, 24.350], ["M9", 37.280, 28.350], ["M9", 37.280, 32.350], ["M9", 37.280, 36.350], ["M9", 37.280, 40.350], ["M9", 30.880, 24.350], ["M9", 30.880, 28.350], ["M9", 30.880, 32.350], ["M9", 30.880, 36.350], ["M9", 30.880, 40.350], ["M9", 24.480, 24.350], ["M9", 24.480, 28.350], ["M9", 24.480, 32.350], ["M9", 24.480, 36.350], ["M9", 24.480, 40.350], ["M9", 133.280, 24.350], ["M9", 133.280, 28.350], ["M9", 133.280, 32.350], ["M9", 133.280, 36.350], ["M9", 133.280, 40.350], ["M9", 126.880, 24.350], ["M9", 126.880, 28.350], ["M9", 126.880, 32.350], ["M9", 126.880, 36.350], ["M9", 126.880, 40.350], ["M9", 235.680, 24.350], ["M9", 235.680, 28.350], ["M9", 235.680, 32.350], ["M9", 235.680, 36.350], ["M9", 235.680, 40.350], ["M9", 229.280, 24.350], ["M9", 229.280, 28.350], ["M9", 229.280, 32.350], ["M9", 229.280, 36.350], ["M9", 229.280, 40.350], ["M9", 88.480, 74.350], ["M9", 88.480, 78.350], ["M9", 88.480, 82.350], ["M9", 88.480, 86.350], ["M9", 88.480, 90.350], ["M9", 82.080, 74.350], ["M9", 82.080, 78.350], ["M9", 82.080, 82.350], ["M9", 82.080, 86.350], ["M9", 82.080, 90.350], ["M9", 75.680, 74.350], ["M9", 75.680, 78.350], ["M9", 75.680, 82.350], ["M9", 75.680, 86.350], ["M9", 75.680, 90.350], ["M9", 184.480, 74.350], ["M9", 184.480, 78.350], ["M9", 184.480, 82.350], ["M9", 184.480, 86.350], ["M9", 184.480, 90.350], ["M9", 178.080, 74.350], ["M9", 178.080, 78.350], ["M9", 178.080, 82.350], ["M9", 178.080, 86.350], ["M9", 178.080, 90.350], ["M9", 37.280, 124.350], ["M9", 37.280, 128.350], ["M9", 37.280, 132.350], ["M9", 37.280, 136.350], ["M9", 37.280, 140.350], ["M9", 30.880, 124.350], ["M9", 30.880, 128.350], ["M9", 30.880, 132.350], ["M9", 30.880, 136.350], ["M9", 30.880, 140.350], ["M9", 24.480, 124.350], ["M9", 24.480, 128.350], ["M9", 24.480, 132.350], ["M9", 24.480, 136.350], ["M9", 24.480, 140.350], ["M9", 133.280, 124.350], ["M9", 133.280, 128.350], ["M9", 133.280, 132.350], ["M9", 133.280, 136.350], ["M9", 133.280, 140.350], ["M9", 126.880, 124.350], ["M9", 126.880, 128.350], ["M9", 126.880, 132.350], ["M9", 126.880, 136.350], ["M9", 126.880, 140.350], ["M9", 235.680, 124.350], ["M9", 235.680, 128.350], ["M9", 235.680, 132.350], ["M9", 235.680, 136.350], ["M9", 235.680, 140.350], ["M9", 229.280, 124.350], ["M9", 229.280, 128.350], ["M9", 229.280, 132.350], ["M9", 229.280, 136.350], ["M9", 229.280, 140.350]]
sources.VSS = [["M9", 85.280, 24.350], ["M9", 85.280, 28.350], ["M9", 85.280, 32.350], ["M9", 85.280, 36.350], ["M9", 85.280, 40.350], ["M9", 78.880, 24.350], ["M9", 78.880, 28.350], ["M9", 78.880, 32.350], ["M9", 78.880, 36.350], ["M9", 78.880, 40.350], ["M9", 187.680, 24.350], ["M9", 187.680, 28.350], ["M9", 187.680, 32.350], ["M9", 187.680, 36.350], ["M9", 187.680, 40.350], ["M9", 181.280, 24.350], ["M9", 181.280, 28.350], ["M9", 181.280, 32.350], ["M9", 181.280, 36.350], ["M9", 181.280, 40.350], ["M9", 174.880, 24.350], ["M9", 174.880, 28.350], ["M9", 174.880, 32.350], ["M9", 174.880, 36.350], ["M9", 174.880, 40.350], ["M9", 34.080, 74.350], ["M9", 34.080, 78.350], ["M9", 34.080, 82.350], ["M9", 34.080, 86.350], ["M9", 34.080, 90.350], ["M9", 27.680, 74.350], ["M9", 27.680, 78.350], ["M9", 27.680, 82.350], ["M9", 27.680, 86.350], ["M9", 27.680, 90.350], ["M9", 136.480, 74.350], ["M9", 136.480, 78.350], ["M9", 136.480, 82.350], ["M9", 136.480, 86.350], ["M9", 136.480, 90.350], ["M9", 130.080, 74.350], ["M9", 130.080, 78.350], ["M9", 130.080, 82.350], ["M9", 130.080, 86.350], ["M9", 130.080, 90.350], ["M9", 123.680, 74.350], ["M9", 123.680, 78.350], ["M9", 123.680, 82.350], ["M9", 123.680, 86.350], ["M9", 123.680, 90.350], ["M9", 238.880, 74.350], ["M9", 238.880, 78.350], ["M9", 238.880, 82.350], ["M9", 238.880, 86.350], ["M9", 238.880, 90.350], ["M9", 232.480, 74.350], ["M9", 232.480, 78.350], ["M9", 232.480, 82.350], ["M9", 232.480, 86.350], ["M9", 232.480, 90.350], ["M9", 226.080, 74.350], ["M9", 226.080, 78.350], ["M9", 226.080, 82.350], ["M9", 226.080, 86.350], ["M9", 226.080, 90.350], ["M9", 85.280, 124.350], ["M9", 85.280, 128.350], ["M9", 85.280, 132.350], ["M9", 85.280, 136.350], ["M9", 85.280, 140.350], ["M9", 78.880, 124.350], ["M9", 78.880, 128.350], ["M9", 78.880, 132.350], ["M9", 78.880, 136.350], ["M9", 78.880, 140.350], ["M9", 187.680, 124.350], ["M9", 187.680, 128.350], ["M9", 187.680, 132.350], ["M9", 187.680, 136.350], ["M9", 187.680, 140.350], ["M9", 181.280, 124.350], ["M9", 181.280, 128.350], ["M9", 181.280, 132.350], ["M9", 181.280, 136.350], ["M9", 181.280, 140.350], ["M9", 174.880, 124.350], ["M9", 174.880, 128.350], ["M9", 174.880, 132.350], ["M9", 174.880, 136.350], ["M9", 174.880, 140.350]]
