# Canopus-ATS bump feed points of the 262.4 x 158.76 um die, the compact part
# Written by scripts/bump_sources.py from the final DEF (make bumps). One 50 um bump array is
# centred on the die, its south-west bump at (31.20, 29.38) um, VDD and VSS
# alternating. A feed point is where an M9 strap crosses a 16 um pad.
[power]
sources.VDD = [["M9", 37.280, 21.380], ["M9", 37.280, 25.380], ["M9", 37.280, 29.380], ["M9", 37.280, 33.380], ["M9", 37.280, 37.380], ["M9", 30.880, 21.380], ["M9", 30.880, 25.380], ["M9", 30.880, 29.380], ["M9", 30.880, 33.380], ["M9", 30.880, 37.380], ["M9", 24.480, 21.380], ["M9", 24.480, 25.380], ["M9", 24.480, 29.380], ["M9", 24.480, 33.380], ["M9", 24.480, 37.380], ["M9", 133.280, 21.380], ["M9", 133.280, 25.380], ["M9", 133.280, 29.380], ["M9", 133.280, 33.380], ["M9", 133.280, 37.380], ["M9", 126.880, 21.380], ["M9", 126.880, 25.380], ["M9", 126.880, 29.380], ["M9", 126.880, 33.380], ["M9", 126.880, 37.380], ["M9", 235.680, 21.380], ["M9", 235.680, 25.380], ["M9", 235.680, 29.380], ["M9", 235.680, 33.380], ["M9", 235.680, 37.380], ["M9", 229.280, 21.380], ["M9", 229.280, 25.380], ["M9", 229.280, 29.380], ["M9", 229.280, 33.380], ["M9", 229.280, 37.380], ["M9", 88.480, 71.380], ["M9", 88.480, 75.380], ["M9", 88.480, 79.380], ["M9", 88.480, 83.380], ["M9", 88.480, 87.380], ["M9", 82.080, 71.380], ["M9", 82.080, 75.380], ["M9", 82.080, 79.380], ["M9", 82.080, 83.380], ["M9", 82.080, 87.380], ["M9", 75.680, 71.380], ["M9", 75.680, 75.380], ["M9", 75.680, 79.380], ["M9", 75.680, 83.380], ["M9", 75.680, 87.380], ["M9", 184.480, 71.380], ["M9", 184.480, 75.380], ["M9", 184.480, 79.380], ["M9", 184.480, 83.380], ["M9", 184.480, 87.380], ["M9", 178.080, 71.380], ["M9", 178.080, 75.380], ["M9", 178.080, 79.380], ["M9", 178.080, 83.380], ["M9", 178.080, 87.380], ["M9", 37.280, 121.380], ["M9", 37.280, 125.380], ["M9", 37.280, 129.380], ["M9", 37.280, 133.380], ["M9", 37.280, 137.380], ["M9", 30.880, 121.380], ["M9", 30.880, 125.380], ["M9", 30.880, 129.380], ["M9", 30.880, 133.380], ["M9", 30.880, 137.380], ["M9", 24.480, 121.380], ["M9", 24.480, 125.380], ["M9", 24.480, 129.380], ["M9", 24.480, 133.380], ["M9", 24.480, 137.380], ["M9", 133.280, 121.380], ["M9", 133.280, 125.380], ["M9", 133.280, 129.380], ["M9", 133.280, 133.380], ["M9", 133.280, 137.380], ["M9", 126.880, 121.380], ["M9", 126.880, 125.380], ["M9", 126.880, 129.380], ["M9", 126.880, 133.380], ["M9", 126.880, 137.380], ["M9", 235.680, 121.380], ["M9", 235.680, 125.380], ["M9", 235.680, 129.380], ["M9", 235.680, 133.380], ["M9", 235.680, 137.380], ["M9", 229.280, 121.380], ["M9", 229.280, 125.380], ["M9", 229.280, 129.380], ["M9", 229.280, 133.380], ["M9", 229.280, 137.380]]
sources.VSS = [["M9", 85.280, 21.380], ["M9", 85.280, 25.380], ["M9", 85.280, 29.380], ["M9", 85.280, 33.380], ["M9", 85.280, 37.380], ["M9", 78.880, 21.380], ["M9", 78.880, 25.380], ["M9", 78.880, 29.380], ["M9", 78.880, 33.380], ["M9", 78.880, 37.380], ["M9", 187.680, 21.380], ["M9", 187.680, 25.380], ["M9", 187.680, 29.380], ["M9", 187.680, 33.380], ["M9", 187.680, 37.380], ["M9", 181.280, 21.380], ["M9", 181.280, 25.380], ["M9", 181.280, 29.380], ["M9", 181.280, 33.380], ["M9", 181.280, 37.380], ["M9", 174.880, 21.380], ["M9", 174.880, 25.380], ["M9", 174.880, 29.380], ["M9", 174.880, 33.380], ["M9", 174.880, 37.380], ["M9", 34.080, 71.380], ["M9", 34.080, 75.380], ["M9", 34.080, 79.380], ["M9", 34.080, 83.380], ["M9", 34.080, 87.380], ["M9", 27.680, 71.380], ["M9", 27.680, 75.380], ["M9", 27.680, 79.380], ["M9", 27.680, 83.380], ["M9", 27.680, 87.380], ["M9", 136.480, 71.380], ["M9", 136.480, 75.380], ["M9", 136.480, 79.380], ["M9", 136.480, 83.380], ["M9", 136.480, 87.380], ["M9", 130.080, 71.380], ["M9", 130.080, 75.380], ["M9", 130.080, 79.380], ["M9", 130.080, 83.380], ["M9", 130.080, 87.380], ["M9", 123.680, 71.380], ["M9", 123.680, 75.380], ["M9", 123.680, 79.380], ["M9", 123.680, 83.380], ["M9", 123.680, 87.380], ["M9", 238.880, 71.380], ["M9", 238.880, 75.380], ["M9", 238.880, 79.380], ["M9", 238.880, 83.380], ["M9", 238.880, 87.380], ["M9", 232.480, 71.380], ["M9", 232.480, 75.380], ["M9", 232.480, 79.380], ["M9", 232.480, 83.380], ["M9", 232.480, 87.380], ["M9", 226.080, 71.380], ["M9", 226.080, 75.380], ["M9", 226.080, 79.380], ["M9", 226.080, 83.380], ["M9", 226.080, 87.380], ["M9", 85.280, 121.380], ["M9", 85.280, 125.380], ["M9", 85.280, 129.380], ["M9", 85.280, 133.380], ["M9", 85.280, 137.380], ["M9", 78.880, 121.380], ["M9", 78.880, 125.380], ["M9", 78.880, 129.380], ["M9", 78.880, 133.380], ["M9", 78.880, 137.380], ["M9", 187.680, 121.380], ["M9", 187.680, 125.380], ["M9", 187.680, 129.380], ["M9", 187.680, 133.380], ["M9", 187.680, 137.380], ["M9", 181.280, 121.380], ["M9", 181.280, 125.380], ["M9", 181.280, 129.380], ["M9", 181.280, 133.380], ["M9", 181.280, 137.380], ["M9", 174.880, 121.380], ["M9", 174.880, 125.380], ["M9", 174.880, 129.380], ["M9", 174.880, 133.380], ["M9", 174.880, 137.380]]
