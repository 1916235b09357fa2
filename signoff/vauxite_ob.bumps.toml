# Bump feed points of the top's power grid, written by make bumps
[power]
sources.VDD = [["M9", 9.25, 12.75], ["M9", 9.25, 19.75], ["M9", 9.25, 26.75], ["M9", 9.25, 62.75], ["M9", 9.25, 69.75], ["M9", 9.25, 76.75], ["M9", 9.25, 112.75], ["M9", 9.25, 119.75], ["M9", 9.25, 126.75], ["M9", 9.25, 162.75], ["M9", 9.25, 169.75], ["M9", 9.25, 176.75], ["M9", 9.25, 212.75], ["M9", 9.25, 219.75], ["M9", 9.25, 226.75], ["M9", 9.25, 262.75], ["M9", 9.25, 269.75], ["M9", 9.25, 276.75], ["M9", 9.25, 312.75], ["M9", 9.25, 319.75], ["M9", 9.25, 326.75], ["M9", 59.25, 12.75], ["M9", 59.25, 19.75], ["M9", 59.25, 26.75], ["M9", 59.25, 62.75], ["M9", 59.25, 69.75], ["M9", 59.25, 76.75], ["M9", 59.25, 112.75], ["M9", 59.25, 119.75], ["M9", 59.25, 126.75], ["M9", 59.25, 162.75], ["M9", 59.25, 169.75], ["M9", 59.25, 176.75], ["M9", 59.25, 212.75], ["M9", 59.25, 219.75], ["M9", 59.25, 226.75], ["M9", 59.25, 262.75], ["M9", 59.25, 269.75], ["M9", 59.25, 276.75], ["M9", 59.25, 312.75], ["M9", 59.25, 319.75], ["M9", 59.25, 326.75], ["M9", 109.25, 12.75], ["M9", 109.25, 19.75], ["M9", 109.25, 26.75], ["M9", 109.25, 62.75], ["M9", 109.25, 69.75], ["M9", 109.25, 76.75], ["M9", 109.25, 112.75], ["M9", 109.25, 119.75], ["M9", 109.25, 126.75], ["M9", 109.25, 162.75], ["M9", 109.25, 169.75], ["M9", 109.25, 176.75], ["M9", 109.25, 212.75], ["M9", 109.25, 219.75], ["M9", 109.25, 226.75], ["M9", 109.25, 262.75], ["M9", 109.25, 269.75], ["M9", 109.25, 276.75], ["M9", 109.25, 312.75], ["M9", 109.25, 319.75], ["M9", 109.25, 326.75], ["M9", 159.25, 12.75], ["M9", 159.25, 19.75], ["M9", 159.25, 26.75], ["M9", 159.25, 62.75], ["M9", 159.25, 69.75], ["M9", 159.25, 76.75], ["M9", 159.25, 112.75], ["M9", 159.25, 119.75], ["M9", 159.25, 126.75], ["M9", 159.25, 162.75], ["M9", 159.25, 169.75], ["M9", 159.25, 176.75], ["M9", 159.25, 212.75], ["M9", 159.25, 219.75], ["M9", 159.25, 226.75], ["M9", 159.25, 262.75], ["M9", 159.25, 269.75], ["M9", 159.25, 276.75], ["M9", 159.25, 312.75], ["M9", 159.25, 319.75], ["M9", 159.25, 326.75], ["M9", 209.25, 12.75], ["M9", 209.25, 19.75], ["M9", 209.25, 26.75], ["M9", 209.25, 62.75], ["M9", 209.25, 69.75], ["M9", 209.25, 76.75], ["M9", 209.25, 112.75], ["M9", 209.25, 119.75], ["M9", 209.25, 126.75], ["M9", 209.25, 162.75], ["M9", 209.25, 169.75], ["M9", 209.25, 176.75], ["M9", 209.25, 212.75], ["M9", 209.25, 219.75], ["M9", 209.25, 226.75], ["M9", 209.25, 262.75], ["M9", 209.25, 269.75], ["M9", 209.25, 276.75], ["M9", 209.25, 312.75], ["M9", 209.25, 319.75], ["M9", 209.25, 326.75], ["M9", 259.25, 12.75], ["M9", 259.25, 19.75], ["M9", 259.25, 26.75], ["M9", 259.25, 62.75], ["M9", 259.25, 69.75], ["M9", 259.25, 76.75], ["M9", 259.25, 112.75], ["M9", 259.25, 119.75], ["M9", 259.25, 126.75], ["M9", 259.25, 162.75], ["M9", 259.25, 169.75], ["M9", 259.25, 176.75], ["M9", 259.25, 212.75], ["M9", 259.25, 219.75], ["M9", 259.25, 226.75], ["M9", 259.25, 262.75], ["M9", 259.25, 269.75], ["M9", 259.25, 276.75], ["M9", 259.25, 312.75], ["M9", 259.25, 319.75], ["M9", 259.25, 326.75], ["M9", 309.25, 12.75], ["M9", 309.25, 19.75], ["M9", 309.25, 26.75], ["M9", 309.25, 62.75], ["M9", 309.25, 69.75], ["M9", 309.25, 76.75], ["M9", 309.25, 112.75], ["M9", 309.25, 119.75], ["M9", 309.25, 126.75], ["M9", 309.25, 162.75], ["M9", 309.25, 169.75], ["M9", 309.25, 176.75], ["M9", 309.25, 212.75], ["M9", 309.25, 219.75], ["M9", 309.25, 226.75], ["M9", 309.25, 262.75], ["M9", 309.25, 269.75], ["M9", 309.25, 276.75], ["M9", 309.25, 312.75], ["M9", 309.25, 319.75], ["M9", 309.25, 326.75], ["M9", 359.25, 12.75], ["M9", 359.25, 19.75], ["M9", 359.25, 26.75], ["M9", 359.25, 62.75], ["M9", 359.25, 69.75], ["M9", 359.25, 76.75], ["M9", 359.25, 112.75], ["M9", 359.25, 119.75], ["M9", 359.25, 126.75], ["M9", 359.25, 162.75], ["M9", 359.25, 169.75], ["M9", 359.25, 176.75], ["M9", 359.25, 212.75], ["M9", 359.25, 219.75], ["M9", 359.25, 226.75], ["M9", 359.25, 262.75], ["M9", 359.25, 269.75], ["M9", 359.25, 276.75], ["M9", 359.25, 312.75], ["M9", 359.25, 319.75], ["M9", 359.25, 326.75], ["M9", 409.25, 12.75], ["M9", 409.25, 19.75], ["M9", 409.25, 26.75], ["M9", 409.25, 62.75], ["M9", 409.25, 69.75], ["M9", 409.25, 76.75], ["M9", 409.25, 112.75], ["M9", 409.25, 119.75], ["M9", 409.25, 126.75], ["M9", 409.25, 162.75], ["M9", 409.25, 169.75], ["M9", 409.25, 176.75], ["M9", 409.25, 212.75], ["M9", 409.25, 219.75], ["M9", 409.25, 226.75], ["M9", 409.25, 262.75], ["M9", 409.25, 269.75], ["M9", 409.25, 276.75], ["M9", 409.25, 312.75], ["M9", 409.25, 319.75], ["M9", 409.25, 326.75]]
sources.VSS = [["M9", 40.5, 37.75], ["M9", 40.5, 44.75], ["M9", 40.5, 51.75], ["M9", 40.5, 87.75], ["M9", 40.5, 94.75], ["M9", 40.5, 101.75], ["M9", 40.5, 137.75], ["M9", 40.5, 144.75], ["M9", 40.5, 151.75], ["M9", 40.5, 187.75], ["M9", 40.5, 194.75], ["M9", 40.5, 201.75], ["M9", 40.5, 237.75], ["M9", 40.5, 244.75], ["M9", 40.5, 251.75], ["M9", 40.5, 287.75], ["M9", 40.5, 294.75], ["M9", 40.5, 301.75], ["M9", 40.5, 337.75], ["M9", 40.5, 344.75], ["M9", 40.5, 351.75], ["M9", 90.5, 37.75], ["M9", 90.5, 44.75], ["M9", 90.5, 51.75], ["M9", 90.5, 87.75], ["M9", 90.5, 94.75], ["M9", 90.5, 101.75], ["M9", 90.5, 137.75], ["M9", 90.5, 144.75], ["M9", 90.5, 151.75], ["M9", 90.5, 187.75], ["M9", 90.5, 194.75], ["M9", 90.5, 201.75], ["M9", 90.5, 237.75], ["M9", 90.5, 244.75], ["M9", 90.5, 251.75], ["M9", 90.5, 287.75], ["M9", 90.5, 294.75], ["M9", 90.5, 301.75], ["M9", 90.5, 337.75], ["M9", 90.5, 344.75], ["M9", 90.5, 351.75], ["M9", 140.5, 37.75], ["M9", 140.5, 44.75], ["M9", 140.5, 51.75], ["M9", 140.5, 87.75], ["M9", 140.5, 94.75], ["M9", 140.5, 101.75], ["M9", 140.5, 137.75], ["M9", 140.5, 144.75], ["M9", 140.5, 151.75], ["M9", 140.5, 187.75], ["M9", 140.5, 194.75], ["M9", 140.5, 201.75], ["M9", 140.5, 237.75], ["M9", 140.5, 244.75], ["M9", 140.5, 251.75], ["M9", 140.5, 287.75], ["M9", 140.5, 294.75], ["M9", 140.5, 301.75], ["M9", 140.5, 337.75], ["M9", 140.5, 344.75], ["M9", 140.5, 351.75], ["M9", 190.5, 37.75], ["M9", 190.5, 44.75], ["M9", 190.5, 51.75], ["M9", 190.5, 87.75], ["M9", 190.5, 94.75], ["M9", 190.5, 101.75], ["M9", 190.5, 137.75], ["M9", 190.5, 144.75], ["M9", 190.5, 151.75], ["M9", 190.5, 187.75], ["M9", 190.5, 194.75], ["M9", 190.5, 201.75], ["M9", 190.5, 237.75], ["M9", 190.5, 244.75], ["M9", 190.5, 251.75], ["M9", 190.5, 287.75], ["M9", 190.5, 294.75], ["M9", 190.5, 301.75], ["M9", 190.5, 337.75], ["M9", 190.5, 344.75], ["M9", 190.5, 351.75], ["M9", 240.5, 37.75], ["M9", 240.5, 44.75], ["M9", 240.5, 51.75], ["M9", 240.5, 87.75], ["M9", 240.5, 94.75], ["M9", 240.5, 101.75], ["M9", 240.5, 137.75], ["M9", 240.5, 144.75], ["M9", 240.5, 151.75], ["M9", 240.5, 187.75], ["M9", 240.5, 194.75], ["M9", 240.5, 201.75], ["M9", 240.5, 237.75], ["M9", 240.5, 244.75], ["M9", 240.5, 251.75], ["M9", 240.5, 287.75], ["M9", 240.5, 294.75], ["M9", 240.5, 301.75], ["M9", 240.5, 337.75], ["M9", 240.5, 344.75], ["M9", 240.5, 351.75], ["M9", 290.5, 37.75], ["M9", 290.5, 44.75], ["M9", 290.5, 51.75], ["M9", 290.5, 87.75], ["M9", 290.5, 94.75], ["M9", 290.5, 101.75], ["M9", 290.5, 137.75], ["M9", 290.5, 144.75], ["M9", 290.5, 151.75], ["M9", 290.5, 187.75], ["M9", 290.5, 194.75], ["M9", 290.5, 201.75], ["M9", 290.5, 237.75], ["M9", 290.5, 244.75], ["M9", 290.5, 251.75], ["M9", 290.5, 287.75], ["M9", 290.5, 294.75], ["M9", 290.5, 301.75], ["M9", 290.5, 337.75], ["M9", 290.5, 344.75], ["M9", 290.5, 351.75], ["M9", 340.5, 37.75], ["M9", 340.5, 44.75], ["M9", 340.5, 51.75], ["M9", 340.5, 87.75], ["M9", 340.5, 94.75], ["M9", 340.5, 101.75], ["M9", 340.5, 137.75], ["M9", 340.5, 144.75], ["M9", 340.5, 151.75], ["M9", 340.5, 187.75], ["M9", 340.5, 194.75], ["M9", 340.5, 201.75], ["M9", 340.5, 237.75], ["M9", 340.5, 244.75], ["M9", 340.5, 251.75], ["M9", 340.5, 287.75], ["M9", 340.5, 294.75], ["M9", 340.5, 301.75], ["M9", 340.5, 337.75], ["M9", 340.5, 344.75], ["M9", 340.5, 351.75], ["M9", 390.5, 37.75], ["M9", 390.5, 44.75], ["M9", 390.5, 51.75], ["M9", 390.5, 87.75], ["M9", 390.5, 94.75], ["M9", 390.5, 101.75], ["M9", 390.5, 137.75], ["M9", 390.5, 144.75], ["M9", 390.5, 151.75], ["M9", 390.5, 187.75], ["M9", 390.5, 194.75], ["M9", 390.5, 201.75], ["M9", 390.5, 237.75], ["M9", 390.5, 244.75], ["M9", 390.5, 251.75], ["M9", 390.5, 287.75], ["M9", 390.5, 294.75], ["M9", 390.5, 301.75], ["M9", 390.5, 337.75], ["M9", 390.5, 344.75], ["M9", 390.5, 351.75], ["M9", 440.5, 37.75], ["M9", 440.5, 44.75], ["M9", 440.5, 51.75], ["M9", 440.5, 87.75], ["M9", 440.5, 94.75], ["M9", 440.5, 101.75], ["M9", 440.5, 137.75], ["M9", 440.5, 144.75], ["M9", 440.5, 151.75], ["M9", 440.5, 187.75], ["M9", 440.5, 194.75], ["M9", 440.5, 201.75], ["M9", 440.5, 237.75], ["M9", 440.5, 244.75], ["M9", 440.5, 251.75], ["M9", 440.5, 287.75], ["M9", 440.5, 294.75], ["M9", 440.5, 301.75], ["M9", 440.5, 337.75], ["M9", 440.5, 344.75], ["M9", 440.5, 351.75]]
