# Written by scripts/flow_bumps.py from the top's power grid: 8 x 4 bumps at 50 um.
[power]
sources.VDD = [["M9", 26.580, 23.195], ["M9", 26.580, 31.195], ["M9", 26.580, 123.195], ["M9", 26.580, 131.195], ["M9", 76.580, 73.195], ["M9", 76.580, 81.195], ["M9", 76.580, 173.195], ["M9", 76.580, 181.195], ["M9", 126.580, 23.195], ["M9", 126.580, 31.195], ["M9", 126.580, 123.195], ["M9", 126.580, 131.195], ["M9", 176.580, 73.195], ["M9", 176.580, 81.195], ["M9", 176.580, 173.195], ["M9", 176.580, 181.195], ["M9", 226.580, 23.195], ["M9", 226.580, 31.195], ["M9", 226.580, 123.195], ["M9", 226.580, 131.195], ["M9", 276.580, 73.195], ["M9", 276.580, 81.195], ["M9", 276.580, 173.195], ["M9", 276.580, 181.195], ["M9", 326.580, 23.195], ["M9", 326.580, 31.195], ["M9", 326.580, 123.195], ["M9", 326.580, 131.195], ["M9", 376.580, 73.195], ["M9", 376.580, 81.195], ["M9", 376.580, 173.195], ["M9", 376.580, 181.195]]
sources.VSS = [["M9", 21.580, 73.195], ["M9", 21.580, 81.195], ["M9", 31.580, 73.195], ["M9", 31.580, 81.195], ["M9", 21.580, 173.195], ["M9", 21.580, 181.195], ["M9", 31.580, 173.195], ["M9", 31.580, 181.195], ["M9", 71.580, 23.195], ["M9", 71.580, 31.195], ["M9", 81.580, 23.195], ["M9", 81.580, 31.195], ["M9", 71.580, 123.195], ["M9", 71.580, 131.195], ["M9", 81.580, 123.195], ["M9", 81.580, 131.195], ["M9", 121.580, 73.195], ["M9", 121.580, 81.195], ["M9", 131.580, 73.195], ["M9", 131.580, 81.195], ["M9", 121.580, 173.195], ["M9", 121.580, 181.195], ["M9", 131.580, 173.195], ["M9", 131.580, 181.195], ["M9", 171.580, 23.195], ["M9", 171.580, 31.195], ["M9", 181.580, 23.195], ["M9", 181.580, 31.195], ["M9", 171.580, 123.195], ["M9", 171.580, 131.195], ["M9", 181.580, 123.195], ["M9", 181.580, 131.195], ["M9", 221.580, 73.195], ["M9", 221.580, 81.195], ["M9", 231.580, 73.195], ["M9", 231.580, 81.195], ["M9", 221.580, 173.195], ["M9", 221.580, 181.195], ["M9", 231.580, 173.195], ["M9", 231.580, 181.195], ["M9", 271.580, 23.195], ["M9", 271.580, 31.195], ["M9", 281.580, 23.195], ["M9", 281.580, 31.195], ["M9", 271.580, 123.195], ["M9", 271.580, 131.195], ["M9", 281.580, 123.195], ["M9", 281.580, 131.195], ["M9", 321.580, 73.195], ["M9", 321.580, 81.195], ["M9", 331.580, 73.195], ["M9", 331.580, 81.195], ["M9", 321.580, 173.195], ["M9", 321.580, 181.195], ["M9", 331.580, 173.195], ["M9", 331.580, 181.195], ["M9", 371.580, 23.195], ["M9", 371.580, 31.195], ["M9", 381.580, 23.195], ["M9", 381.580, 31.195], ["M9", 371.580, 123.195], ["M9", 371.580, 131.195], ["M9", 381.580, 123.195], ["M9", 381.580, 131.195]]
