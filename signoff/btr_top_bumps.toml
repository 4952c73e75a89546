# Written by scripts/flow_bumps.py from the top's power grid: 8 x 4 bumps at 50 um.
[power]
sources.VDD = [["M9", 14.080, 17.415], ["M9", 14.080, 21.415], ["M9", 14.080, 25.415], ["M9", 14.080, 29.415], ["M9", 19.080, 17.415], ["M9", 19.080, 21.415], ["M9", 19.080, 25.415], ["M9", 19.080, 29.415], ["M9", 24.080, 17.415], ["M9", 24.080, 21.415], ["M9", 24.080, 25.415], ["M9", 24.080, 29.415], ["M9", 14.080, 117.415], ["M9", 14.080, 121.415], ["M9", 14.080, 125.415], ["M9", 14.080, 129.415], ["M9", 19.080, 117.415], ["M9", 19.080, 121.415], ["M9", 19.080, 125.415], ["M9", 19.080, 129.415], ["M9", 24.080, 117.415], ["M9", 24.080, 121.415], ["M9", 24.080, 125.415], ["M9", 24.080, 129.415], ["M9", 64.080, 67.415], ["M9", 64.080, 71.415], ["M9", 64.080, 75.415], ["M9", 64.080, 79.415], ["M9", 69.080, 67.415], ["M9", 69.080, 71.415], ["M9", 69.080, 75.415], ["M9", 69.080, 79.415], ["M9", 74.080, 67.415], ["M9", 74.080, 71.415], ["M9", 74.080, 75.415], ["M9", 74.080, 79.415], ["M9", 64.080, 167.415], ["M9", 64.080, 171.415], ["M9", 64.080, 175.415], ["M9", 64.080, 179.415], ["M9", 69.080, 167.415], ["M9", 69.080, 171.415], ["M9", 69.080, 175.415], ["M9", 69.080, 179.415], ["M9", 74.080, 167.415], ["M9", 74.080, 171.415], ["M9", 74.080, 175.415], ["M9", 74.080, 179.415], ["M9", 114.080, 17.415], ["M9", 114.080, 21.415], ["M9", 114.080, 25.415], ["M9", 114.080, 29.415], ["M9", 119.080, 17.415], ["M9", 119.080, 21.415], ["M9", 119.080, 25.415], ["M9", 119.080, 29.415], ["M9", 124.080, 17.415], ["M9", 124.080, 21.415], ["M9", 124.080, 25.415], ["M9", 124.080, 29.415], ["M9", 114.080, 117.415], ["M9", 114.080, 121.415], ["M9", 114.080, 125.415], ["M9", 114.080, 129.415], ["M9", 119.080, 117.415], ["M9", 119.080, 121.415], ["M9", 119.080, 125.415], ["M9", 119.080, 129.415], ["M9", 124.080, 117.415], ["M9", 124.080, 121.415], ["M9", 124.080, 125.415], ["M9", 124.080, 129.415], ["M9", 164.080, 67.415], ["M9", 164.080, 71.415], ["M9", 164.080, 75.415], ["M9", 164.080, 79.415], ["M9", 169.080, 67.415], ["M9", 169.080, 71.415], ["M9", 169.080, 75.415], ["M9", 169.080, 79.415], ["M9", 174.080, 67.415], ["M9", 174.080, 71.415], ["M9", 174.080, 75.415], ["M9", 174.080, 79.415], ["M9", 164.080, 167.415], ["M9", 164.080, 171.415], ["M9", 164.080, 175.415], ["M9", 164.080, 179.415], ["M9", 169.080, 167.415], ["M9", 169.080, 171.415], ["M9", 169.080, 175.415], ["M9", 169.080, 179.415], ["M9", 174.080, 167.415], ["M9", 174.080, 171.415], ["M9", 174.080, 175.415], ["M9", 174.080, 179.415], ["M9", 214.080, 17.415], ["M9", 214.080, 21.415], ["M9", 214.080, 25.415], ["M9", 214.080, 29.415], ["M9", 219.080, 17.415], ["M9", 219.080, 21.415], ["M9", 219.080, 25.415], ["M9", 219.080, 29.415], ["M9", 224.080, 17.415], ["M9", 224.080, 21.415], ["M9", 224.080, 25.415], ["M9", 224.080, 29.415], ["M9", 214.080, 117.415], ["M9", 214.080, 121.415], ["M9", 214.080, 125.415], ["M9", 214.080, 129.415], ["M9", 219.080, 117.415], ["M9", 219.080, 121.415], ["M9", 219.080, 125.415], ["M9", 219.080, 129.415], ["M9", 224.080, 117.415], ["M9", 224.080, 121.415], ["M9", 224.080, 125.415], ["M9", 224.080, 129.415], ["M9", 264.080, 67.415], ["M9", 264.080, 71.415], ["M9", 264.080, 75.415], ["M9", 264.080, 79.415], ["M9", 269.080, 67.415], ["M9", 269.080, 71.415], ["M9", 269.080, 75.415], ["M9", 269.080, 79.415], ["M9", 274.080, 67.415], ["M9", 274.080, 71.415], ["M9", 274.080, 75.415], ["M9", 274.080, 79.415], ["M9", 264.080, 167.415], ["M9", 264.080, 171.415], ["M9", 264.080, 175.415], ["M9", 264.080, 179.415], ["M9", 269.080, 167.415], ["M9", 269.080, 171.415], ["M9", 269.080, 175.415], ["M9", 269.080, 179.415], ["M9", 274.080, 167.415], ["M9", 274.080, 171.415], ["M9", 274.080, 175.415], ["M9", 274.080, 179.415], ["M9", 314.080, 17.415], ["M9", 314.080, 21.415], ["M9", 314.080, 25.415], ["M9", 314.080, 29.415], ["M9", 319.080, 17.415], ["M9", 319.080, 21.415], ["M9", 319.080, 25.415], ["M9", 319.080, 29.415], ["M9", 324.080, 17.415], ["M9", 324.080, 21.415], ["M9", 324.080, 25.415], ["M9", 324.080, 29.415], ["M9", 314.080, 117.415], ["M9", 314.080, 121.415], ["M9", 314.080, 125.415], ["M9", 314.080, 129.415], ["M9", 319.080, 117.415], ["M9", 319.080, 121.415], ["M9", 319.080, 125.415], ["M9", 319.080, 129.415], ["M9", 324.080, 117.415], ["M9", 324.080, 121.415], ["M9", 324.080, 125.415], ["M9", 324.080, 129.415], ["M9", 364.080, 67.415], ["M9", 364.080, 71.415], ["M9", 364.080, 75.415], ["M9", 364.080, 79.415], ["M9", 369.080, 67.415], ["M9", 369.080, 71.415], ["M9", 369.080, 75.415], ["M9", 369.080, 79.415], ["M9", 374.080, 67.415], ["M9", 374.080, 71.415], ["M9", 374.080, 75.415], ["M9", 374.080, 79.415], ["M9", 364.080, 167.415], ["M9", 364.080, 171.415], ["M9", 364.080, 175.415], ["M9", 364.080, 179.415], ["M9", 369.080, 167.415], ["M9", 369.080, 171.415], ["M9", 369.080, 175.415], ["M9", 369.080, 179.415], ["M9", 374.080, 167.415], ["M9", 374.080, 171.415], ["M9", 374.080, 175.415], ["M9", 374.080, 179.415]]
sources.VSS = [["M9", 11.580, 67.415], ["M9", 11.580, 71.415], ["M9", 11.580, 75.415], ["M9", 11.580, 79.415], ["M9", 16.580, 67.415], ["M9", 16.580, 71.415], ["M9", 16.580, 75.415], ["M9", 16.580, 79.415], ["M9", 21.580, 67.415], ["M9", 21.580, 71.415], ["M9", 21.580, 75.415], ["M9", 21.580, 79.415], ["M9", 11.580, 167.415], ["M9", 11.580, 171.415], ["M9", 11.580, 175.415], ["M9", 11.580, 179.415], ["M9", 16.580, 167.415], ["M9", 16.580, 171.415], ["M9", 16.580, 175.415], ["M9", 16.580, 179.415], ["M9", 21.580, 167.415], ["M9", 21.580, 171.415], ["M9", 21.580, 175.415], ["M9", 21.580, 179.415], ["M9", 61.580, 17.415], ["M9", 61.580, 21.415], ["M9", 61.580, 25.415], ["M9", 61.580, 29.415], ["M9", 66.580, 17.415], ["M9", 66.580, 21.415], ["M9", 66.580, 25.415], ["M9", 66.580, 29.415], ["M9", 71.580, 17.415], ["M9", 71.580, 21.415], ["M9", 71.580, 25.415], ["M9", 71.580, 29.415], ["M9", 61.580, 117.415], ["M9", 61.580, 121.415], ["M9", 61.580, 125.415], ["M9", 61.580, 129.415], ["M9", 66.580, 117.415], ["M9", 66.580, 121.415], ["M9", 66.580, 125.415], ["M9", 66.580, 129.415], ["M9", 71.580, 117.415], ["M9", 71.580, 121.415], ["M9", 71.580, 125.415], ["M9", 71.580, 129.415], ["M9", 111.580, 67.415], ["M9", 111.580, 71.415], ["M9", 111.580, 75.415], ["M9", 111.580, 79.415], ["M9", 116.580, 67.415], ["M9", 116.580, 71.415], ["M9", 116.580, 75.415], ["M9", 116.580, 79.415], ["M9", 121.580, 67.415], ["M9", 121.580, 71.415], ["M9", 121.580, 75.415], ["M9", 121.580, 79.415], ["M9", 111.580, 167.415], ["M9", 111.580, 171.415], ["M9", 111.580, 175.415], ["M9", 111.580, 179.415], ["M9", 116.580, 167.415], ["M9", 116.580, 171.415], ["M9", 116.580, 175.415], ["M9", 116.580, 179.415], ["M9", 121.580, 167.415], ["M9", 121.580, 171.415], ["M9", 121.580, 175.415], ["M9", 121.580, 179.415], ["M9", 161.580, 17.415], ["M9", 161.580, 21.415], ["M9", 161.580, 25.415], ["M9", 161.580, 29.415], ["M9", 166.580, 17.415], ["M9", 166.580, 21.415], ["M9", 166.580, 25.415], ["M9", 166.580, 29.415], ["M9", 171.580, 17.415], ["M9", 171.580, 21.415], ["M9", 171.580, 25.415], ["M9", 171.580, 29.415], ["M9", 161.580, 117.415], ["M9", 161.580, 121.415], ["M9", 161.580, 125.415], ["M9", 161.580, 129.415], ["M9", 166.580, 117.415], ["M9", 166.580, 121.415], ["M9", 166.580, 125.415], ["M9", 166.580, 129.415], ["M9", 171.580, 117.415], ["M9", 171.580, 121.415], ["M9", 171.580, 125.415], ["M9", 171.580, 129.415], ["M9", 211.580, 67.415], ["M9", 211.580, 71.415], ["M9", 211.580, 75.415], ["M9", 211.580, 79.415], ["M9", 216.580, 67.415], ["M9", 216.580, 71.415], ["M9", 216.580, 75.415], ["M9", 216.580, 79.415], ["M9", 221.580, 67.415], ["M9", 221.580, 71.415], ["M9", 221.580, 75.415], ["M9", 221.580, 79.415], ["M9", 211.580, 167.415], ["M9", 211.580, 171.415], ["M9", 211.580, 175.415], ["M9", 211.580, 179.415], ["M9", 216.580, 167.415], ["M9", 216.580, 171.415], ["M9", 216.580, 175.415], ["M9", 216.580, 179.415], ["M9", 221.580, 167.415], ["M9", 221.580, 171.415], ["M9", 221.580, 175.415], ["M9", 221.580, 179.415], ["M9", 261.580, 17.415], ["M9", 261.580, 21.415], ["M9", 261.580, 25.415], ["M9", 261.580, 29.415], ["M9", 266.580, 17.415], ["M9", 266.580, 21.415], ["M9", 266.580, 25.415], ["M9", 266.580, 29.415], ["M9", 271.580, 17.415], ["M9", 271.580, 21.415], ["M9", 271.580, 25.415], ["M9", 271.580, 29.415], ["M9", 261.580, 117.415], ["M9", 261.580, 121.415], ["M9", 261.580, 125.415], ["M9", 261.580, 129.415], ["M9", 266.580, 117.415], ["M9", 266.580, 121.415], ["M9", 266.580, 125.415], ["M9", 266.580, 129.415], ["M9", 271.580, 117.415], ["M9", 271.580, 121.415], ["M9", 271.580, 125.415], ["M9", 271.580, 129.415], ["M9", 311.580, 67.415], ["M9", 311.580, 71.415], ["M9", 311.580, 75.415], ["M9", 311.580, 79.415], ["M9", 316.580, 67.415], ["M9", 316.580, 71.415], ["M9", 316.580, 75.415], ["M9", 316.580, 79.415], ["M9", 321.580, 67.415], ["M9", 321.580, 71.415], ["M9", 321.580, 75.415], ["M9", 321.580, 79.415], ["M9", 311.580, 167.415], ["M9", 311.580, 171.415], ["M9", 311.580, 175.415], ["M9", 311.580, 179.415], ["M9", 316.580, 167.415], ["M9", 316.580, 171.415], ["M9", 316.580, 175.415], ["M9", 316.580, 179.415], ["M9", 321.580, 167.415], ["M9", 321.580, 171.415], ["M9", 321.580, 175.415], ["M9", 321.580, 179.415], ["M9", 361.580, 17.415], ["M9", 361.580, 21.415], ["M9", 361.580, 25.415], ["M9", 361.580, 29.415], ["M9", 366.580, 17.415], ["M9", 366.580, 21.415], ["M9", 366.580, 25.415], ["M9", 366.580, 29.415], ["M9", 371.580, 17.415], ["M9", 371.580, 21.415], ["M9", 371.580, 25.415], ["M9", 371.580, 29.415], ["M9", 361.580, 117.415], ["M9", 361.580, 121.415], ["M9", 361.580, 125.415], ["M9", 361.580, 129.415], ["M9", 366.580, 117.415], ["M9", 366.580, 121.415], ["M9", 366.580, 125.415], ["M9", 366.580, 129.415], ["M9", 371.580, 117.415], ["M9", 371.580, 121.415], ["M9", 371.580, 125.415], ["M9", 371.580, 129.415]]
