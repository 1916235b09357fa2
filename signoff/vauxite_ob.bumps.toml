# Bump feed points of the top's power grid, written by make bumps
[power]
sources.VDD = [["M9", 17.615, 12.75], ["M9", 17.615, 19.75], ["M9", 17.615, 26.75], ["M9", 12.059, 12.75], ["M9", 12.059, 19.75], ["M9", 12.059, 26.75], ["M9", 6.503, 12.75], ["M9", 6.503, 19.75], ["M9", 6.503, 26.75], ["M9", 17.615, 62.75], ["M9", 17.615, 69.75], ["M9", 17.615, 76.75], ["M9", 12.059, 62.75], ["M9", 12.059, 69.75], ["M9", 12.059, 76.75], ["M9", 6.503, 62.75], ["M9", 6.503, 69.75], ["M9", 6.503, 76.75], ["M9", 17.615, 112.75], ["M9", 17.615, 119.75], ["M9", 17.615, 126.75], ["M9", 12.059, 112.75], ["M9", 12.059, 119.75], ["M9", 12.059, 126.75], ["M9", 6.503, 112.75], ["M9", 6.503, 119.75], ["M9", 6.503, 126.75], ["M9", 17.615, 162.75], ["M9", 17.615, 169.75], ["M9", 17.615, 176.75], ["M9", 12.059, 162.75], ["M9", 12.059, 169.75], ["M9", 12.059, 176.75], ["M9", 6.503, 162.75], ["M9", 6.503, 169.75], ["M9", 6.503, 176.75], ["M9", 17.615, 212.75], ["M9", 17.615, 219.75], ["M9", 17.615, 226.75], ["M9", 12.059, 212.75], ["M9", 12.059, 219.75], ["M9", 12.059, 226.75], ["M9", 6.503, 212.75], ["M9", 6.503, 219.75], ["M9", 6.503, 226.75], ["M9", 17.615, 262.75], ["M9", 17.615, 269.75], ["M9", 17.615, 276.75], ["M9", 12.059, 262.75], ["M9", 12.059, 269.75], ["M9", 12.059, 276.75], ["M9", 6.503, 262.75], ["M9", 6.503, 269.75], ["M9", 6.503, 276.75], ["M9", 17.615, 312.75], ["M9", 17.615, 319.75], ["M9", 17.615, 326.75], ["M9", 12.059, 312.75], ["M9", 12.059, 319.75], ["M9", 12.059, 326.75], ["M9", 6.503, 312.75], ["M9", 6.503, 319.75], ["M9", 6.503, 326.75], ["M9", 67.619, 12.75], ["M9", 67.619, 19.75], ["M9", 67.619, 26.75], ["M9", 62.063, 12.75], ["M9", 62.063, 19.75], ["M9", 62.063, 26.75], ["M9", 56.507, 12.75], ["M9", 56.507, 19.75], ["M9", 56.507, 26.75], ["M9", 67.619, 62.75], ["M9", 67.619, 69.75], ["M9", 67.619, 76.75], ["M9", 62.063, 62.75], ["M9", 62.063, 69.75], ["M9", 62.063, 76.75], ["M9", 56.507, 62.75], ["M9", 56.507, 69.75], ["M9", 56.507, 76.75], ["M9", 67.619, 112.75], ["M9", 67.619, 119.75], ["M9", 67.619, 126.75], ["M9", 62.063, 112.75], ["M9", 62.063, 119.75], ["M9", 62.063, 126.75], ["M9", 56.507, 112.75], ["M9", 56.507, 119.75], ["M9", 56.507, 126.75], ["M9", 67.619, 162.75], ["M9", 67.619, 169.75], ["M9", 67.619, 176.75], ["M9", 62.063, 162.75], ["M9", 62.063, 169.75], ["M9", 62.063, 176.75], ["M9", 56.507, 162.75], ["M9", 56.507, 169.75], ["M9", 56.507, 176.75], ["M9", 67.619, 212.75], ["M9", 67.619, 219.75], ["M9", 67.619, 226.75], ["M9", 62.063, 212.75], ["M9", 62.063, 219.75], ["M9", 62.063, 226.75], ["M9", 56.507, 212.75], ["M9", 56.507, 219.75], ["M9", 56.507, 226.75], ["M9", 67.619, 262.75], ["M9", 67.619, 269.75], ["M9", 67.619, 276.75], ["M9", 62.063, 262.75], ["M9", 62.063, 269.75], ["M9", 62.063, 276.75], ["M9", 56.507, 262.75], ["M9", 56.507, 269.75], ["M9", 56.507, 276.75], ["M9", 67.619, 312.75], ["M9", 67.619, 319.75], ["M9", 67.619, 326.75], ["M9", 62.063, 312.75], ["M9", 62.063, 319.75], ["M9", 62.063, 326.75], ["M9", 56.507, 312.75], ["M9", 56.507, 319.75], ["M9", 56.507, 326.75], ["M9", 117.623, 12.75], ["M9", 117.623, 19.75], ["M9", 117.623, 26.75], ["M9", 112.067, 12.75], ["M9", 112.067, 19.75], ["M9", 112.067, 26.75], ["M9", 106.511, 12.75], ["M9", 106.511, 19.75], ["M9", 106.511, 26.75], ["M9", 117.623, 62.75], ["M9", 117.623, 69.75], ["M9", 117.623, 76.75], ["M9", 112.067, 62.75], ["M9", 112.067, 69.75], ["M9", 112.067, 76.75], ["M9", 106.511, 62.75], ["M9", 106.511, 69.75], ["M9", 106.511, 76.75], ["M9", 117.623, 112.75], ["M9", 117.623, 119.75], ["M9", 117.623, 126.75], ["M9", 112.067, 112.75], ["M9", 112.067, 119.75], ["M9", 112.067, 126.75], ["M9", 106.511, 112.75], ["M9", 106.511, 119.75], ["M9", 106.511, 126.75], ["M9", 117.623, 162.75], ["M9", 117.623, 169.75], ["M9", 117.623, 176.75], ["M9", 112.067, 162.75], ["M9", 112.067, 169.75], ["M9", 112.067, 176.75], ["M9", 106.511, 162.75], ["M9", 106.511, 169.75], ["M9", 106.511, 176.75], ["M9", 117.623, 212.75], ["M9", 117.623, 219.75], ["M9", 117.623, 226.75], ["M9", 112.067, 212.75], ["M9", 112.067, 219.75], ["M9", 112.067, 226.75], ["M9", 106.511, 212.75], ["M9", 106.511, 219.75], ["M9", 106.511, 226.75], ["M9", 117.623, 262.75], ["M9", 117.623, 269.75], ["M9", 117.623, 276.75], ["M9", 112.067, 262.75], ["M9", 112.067, 269.75], ["M9", 112.067, 276.75], ["M9", 106.511, 262.75], ["M9", 106.511, 269.75], ["M9", 106.511, 276.75], ["M9", 117.623, 312.75], ["M9", 117.623, 319.75], ["M9", 117.623, 326.75], ["M9", 112.067, 312.75], ["M9", 112.067, 319.75], ["M9", 112.067, 326.75], ["M9", 106.511, 312.75], ["M9", 106.511, 319.75], ["M9", 106.511, 326.75], ["M9", 167.627, 12.75], ["M9", 167.627, 19.75], ["M9", 167.627, 26.75], ["M9", 162.071, 12.75], ["M9", 162.071, 19.75], ["M9", 162.071, 26.75], ["M9", 156.515, 12.75], ["M9", 156.515, 19.75], ["M9", 156.515, 26.75], ["M9", 167.627, 62.75], ["M9", 167.627, 69.75], ["M9", 167.627, 76.75], ["M9", 162.071, 62.75], ["M9", 162.071, 69.75], ["M9", 162.071, 76.75], ["M9", 156.515, 62.75], ["M9", 156.515, 69.75], ["M9", 156.515, 76.75], ["M9", 167.627, 112.75], ["M9", 167.627, 119.75], ["M9", 167.627, 126.75], ["M9", 162.071, 112.75], ["M9", 162.071, 119.75], ["M9", 162.071, 126.75], ["M9", 156.515, 112.75], ["M9", 156.515, 119.75], ["M9", 156.515, 126.75], ["M9", 167.627, 162.75], ["M9", 167.627, 169.75], ["M9", 167.627, 176.75], ["M9", 162.071, 162.75], ["M9", 162.071, 169.75], ["M9", 162.071, 176.75], ["M9", 156.515, 162.75], ["M9", 156.515, 169.75], ["M9", 156.515, 176.75], ["M9", 167.627, 212.75], ["M9", 167.627, 219.75], ["M9", 167.627, 226.75], ["M9", 162.071, 212.75], ["M9", 162.071, 219.75], ["M9", 162.071, 226.75], ["M9", 156.515, 212.75], ["M9", 156.515, 219.75], ["M9", 156.515, 226.75], ["M9", 167.627, 262.75], ["M9", 167.627, 269.75], ["M9", 167.627, 276.75], ["M9", 162.071, 262.75], ["M9", 162.071, 269.75], ["M9", 162.071, 276.75], ["M9", 156.515, 262.75], ["M9", 156.515, 269.75], ["M9", 156.515, 276.75], ["M9", 167.627, 312.75], ["M9", 167.627, 319.75], ["M9", 167.627, 326.75], ["M9", 162.071, 312.75], ["M9", 162.071, 319.75], ["M9", 162.071, 326.75], ["M9", 156.515, 312.75], ["M9", 156.515, 319.75], ["M9", 156.515, 326.75], ["M9", 217.631, 12.75], ["M9", 217.631, 19.75], ["M9", 217.631, 26.75], ["M9", 212.075, 12.75], ["M9", 212.075, 19.75], ["M9", 212.075, 26.75], ["M9", 206.519, 12.75], ["M9", 206.519, 19.75], ["M9", 206.519, 26.75], ["M9", 217.631, 62.75], ["M9", 217.631, 69.75], ["M9", 217.631, 76.75], ["M9", 212.075, 62.75], ["M9", 212.075, 69.75], ["M9", 212.075, 76.75], ["M9", 206.519, 62.75], ["M9", 206.519, 69.75], ["M9", 206.519, 76.75], ["M9", 217.631, 112.75], ["M9", 217.631, 119.75], ["M9", 217.631, 126.75], ["M9", 212.075, 112.75], ["M9", 212.075, 119.75], ["M9", 212.075, 126.75], ["M9", 206.519, 112.75], ["M9", 206.519, 119.75], ["M9", 206.519, 126.75], ["M9", 217.631, 162.75], ["M9", 217.631, 169.75], ["M9", 217.631, 176.75], ["M9", 212.075, 162.75], ["M9", 212.075, 169.75], ["M9", 212.075, 176.75], ["M9", 206.519, 162.75], ["M9", 206.519, 169.75], ["M9", 206.519, 176.75], ["M9", 217.631, 212.75], ["M9", 217.631, 219.75], ["M9", 217.631, 226.75], ["M9", 212.075, 212.75], ["M9", 212.075, 219.75], ["M9", 212.075, 226.75], ["M9", 206.519, 212.75], ["M9", 206.519, 219.75], ["M9", 206.519, 226.75], ["M9", 217.631, 262.75], ["M9", 217.631, 269.75], ["M9", 217.631, 276.75], ["M9", 212.075, 262.75], ["M9", 212.075, 269.75], ["M9", 212.075, 276.75], ["M9", 206.519, 262.75], ["M9", 206.519, 269.75], ["M9", 206.519, 276.75], ["M9", 217.631, 312.75], ["M9", 217.631, 319.75], ["M9", 217.631, 326.75], ["M9", 212.075, 312.75], ["M9", 212.075, 319.75], ["M9", 212.075, 326.75], ["M9", 206.519, 312.75], ["M9", 206.519, 319.75], ["M9", 206.519, 326.75], ["M9", 267.635, 12.75], ["M9", 267.635, 19.75], ["M9", 267.635, 26.75], ["M9", 262.079, 12.75], ["M9", 262.079, 19.75], ["M9", 262.079, 26.75], ["M9", 256.523, 12.75], ["M9", 256.523, 19.75], ["M9", 256.523, 26.75], ["M9", 267.635, 62.75], ["M9", 267.635, 69.75], ["M9", 267.635, 76.75], ["M9", 262.079, 62.75], ["M9", 262.079, 69.75], ["M9", 262.079, 76.75], ["M9", 256.523, 62.75], ["M9", 256.523, 69.75], ["M9", 256.523, 76.75], ["M9", 267.635, 112.75], ["M9", 267.635, 119.75], ["M9", 267.635, 126.75], ["M9", 262.079, 112.75], ["M9", 262.079, 119.75], ["M9", 262.079, 126.75], ["M9", 256.523, 112.75], ["M9", 256.523, 119.75], ["M9", 256.523, 126.75], ["M9", 267.635, 162.75], ["M9", 267.635, 169.75], ["M9", 267.635, 176.75], ["M9", 262.079, 162.75], ["M9", 262.079, 169.75], ["M9", 262.079, 176.75], ["M9", 256.523, 162.75], ["M9", 256.523, 169.75], ["M9", 256.523, 176.75], ["M9", 267.635, 212.75], ["M9", 267.635, 219.75], ["M9", 267.635, 226.75], ["M9", 262.079, 212.75], ["M9", 262.079, 219.75], ["M9", 262.079, 226.75], ["M9", 256.523, 212.75], ["M9", 256.523, 219.75], ["M9", 256.523, 226.75], ["M9", 267.635, 262.75], ["M9", 267.635, 269.75], ["M9", 267.635, 276.75], ["M9", 262.079, 262.75], ["M9", 262.079, 269.75], ["M9", 262.079, 276.75], ["M9", 256.523, 262.75], ["M9", 256.523, 269.75], ["M9", 256.523, 276.75], ["M9", 267.635, 312.75], ["M9", 267.635, 319.75], ["M9", 267.635, 326.75], ["M9", 262.079, 312.75], ["M9", 262.079, 319.75], ["M9", 262.079, 326.75], ["M9", 256.523, 312.75], ["M9", 256.523, 319.75], ["M9", 256.523, 326.75], ["M9", 317.639, 12.75], ["M9", 317.639, 19.75], ["M9", 317.639, 26.75], ["M9", 312.083, 12.75], ["M9", 312.083, 19.75], ["M9", 312.083, 26.75], ["M9", 306.527, 12.75], ["M9", 306.527, 19.75], ["M9", 306.527, 26.75], ["M9", 317.639, 62.75], ["M9", 317.639, 69.75], ["M9", 317.639, 76.75], ["M9", 312.083, 62.75], ["M9", 312.083, 69.75], ["M9", 312.083, 76.75], ["M9", 306.527, 62.75], ["M9", 306.527, 69.75], ["M9", 306.527, 76.75], ["M9", 317.639, 112.75], ["M9", 317.639, 119.75], ["M9", 317.639, 126.75], ["M9", 312.083, 112.75], ["M9", 312.083, 119.75], ["M9", 312.083, 126.75], ["M9", 306.527, 112.75], ["M9", 306.527, 119.75], ["M9", 306.527, 126.75], ["M9", 317.639, 162.75], ["M9", 317.639, 169.75], ["M9", 317.639, 176.75], ["M9", 312.083, 162.75], ["M9", 312.083, 169.75], ["M9", 312.083, 176.75], ["M9", 306.527, 162.75], ["M9", 306.527, 169.75], ["M9", 306.527, 176.75], ["M9", 317.639, 212.75], ["M9", 317.639, 219.75], ["M9", 317.639, 226.75], ["M9", 312.083, 212.75], ["M9", 312.083, 219.75], ["M9", 312.083, 226.75], ["M9", 306.527, 212.75], ["M9", 306.527, 219.75], ["M9", 306.527, 226.75], ["M9", 317.639, 262.75], ["M9", 317.639, 269.75], ["M9", 317.639, 276.75], ["M9", 312.083, 262.75], ["M9", 312.083, 269.75], ["M9", 312.083, 276.75], ["M9", 306.527, 262.75], ["M9", 306.527, 269.75], ["M9", 306.527, 276.75], ["M9", 317.639, 312.75], ["M9", 317.639, 319.75], ["M9", 317.639, 326.75], ["M9", 312.083, 312.75], ["M9", 312.083, 319.75], ["M9", 312.083, 326.75], ["M9", 306.527, 312.75], ["M9", 306.527, 319.75], ["M9", 306.527, 326.75], ["M9", 367.643, 12.75], ["M9", 367.643, 19.75], ["M9", 367.643, 26.75], ["M9", 362.087, 12.75], ["M9", 362.087, 19.75], ["M9", 362.087, 26.75], ["M9", 356.531, 12.75], ["M9", 356.531, 19.75], ["M9", 356.531, 26.75], ["M9", 367.643, 62.75], ["M9", 367.643, 69.75], ["M9", 367.643, 76.75], ["M9", 362.087, 62.75], ["M9", 362.087, 69.75], ["M9", 362.087, 76.75], ["M9", 356.531, 62.75], ["M9", 356.531, 69.75], ["M9", 356.531, 76.75], ["M9", 367.643, 112.75], ["M9", 367.643, 119.75], ["M9", 367.643, 126.75], ["M9", 362.087, 112.75], ["M9", 362.087, 119.75], ["M9", 362.087, 126.75], ["M9", 356.531, 112.75], ["M9", 356.531, 119.75], ["M9", 356.531, 126.75], ["M9", 367.643, 162.75], ["M9", 367.643, 169.75], ["M9", 367.643, 176.75], ["M9", 362.087, 162.75], ["M9", 362.087, 169.75], ["M9", 362.087, 176.75], ["M9", 356.531, 162.75], ["M9", 356.531, 169.75], ["M9", 356.531, 176.75], ["M9", 367.643, 212.75], ["M9", 367.643, 219.75], ["M9", 367.643, 226.75], ["M9", 362.087, 212.75], ["M9", 362.087, 219.75], ["M9", 362.087, 226.75], ["M9", 356.531, 212.75], ["M9", 356.531, 219.75], ["M9", 356.531, 226.75], ["M9", 367.643, 262.75], ["M9", 367.643, 269.75], ["M9", 367.643, 276.75], ["M9", 362.087, 262.75], ["M9", 362.087, 269.75], ["M9", 362.087, 276.75], ["M9", 356.531, 262.75], ["M9", 356.531, 269.75], ["M9", 356.531, 276.75], ["M9", 367.643, 312.75], ["M9", 367.643, 319.75], ["M9", 367.643, 326.75], ["M9", 362.087, 312.75], ["M9", 362.087, 319.75], ["M9", 362.087, 326.75], ["M9", 356.531, 312.75], ["M9", 356.531, 319.75], ["M9", 356.531, 326.75], ["M9", 417.647, 12.75], ["M9", 417.647, 19.75], ["M9", 417.647, 26.75], ["M9", 412.091, 12.75], ["M9", 412.091, 19.75], ["M9", 412.091, 26.75], ["M9", 406.535, 12.75], ["M9", 406.535, 19.75], ["M9", 406.535, 26.75], ["M9", 417.647, 62.75], ["M9", 417.647, 69.75], ["M9", 417.647, 76.75], ["M9", 412.091, 62.75], ["M9", 412.091, 69.75], ["M9", 412.091, 76.75], ["M9", 406.535, 62.75], ["M9", 406.535, 69.75], ["M9", 406.535, 76.75], ["M9", 417.647, 112.75], ["M9", 417.647, 119.75], ["M9", 417.647, 126.75], ["M9", 412.091, 112.75], ["M9", 412.091, 119.75], ["M9", 412.091, 126.75], ["M9", 406.535, 112.75], ["M9", 406.535, 119.75], ["M9", 406.535, 126.75], ["M9", 417.647, 162.75], ["M9", 417.647, 169.75], ["M9", 417.647, 176.75], ["M9", 412.091, 162.75], ["M9", 412.091, 169.75], ["M9", 412.091, 176.75], ["M9", 406.535, 162.75], ["M9", 406.535, 169.75], ["M9", 406.535, 176.75], ["M9", 417.647, 212.75], ["M9", 417.647, 219.75], ["M9", 417.647, 226.75], ["M9", 412.091, 212.75], ["M9", 412.091, 219.75], ["M9", 412.091, 226.75], ["M9", 406.535, 212.75], ["M9", 406.535, 219.75], ["M9", 406.535, 226.75], ["M9", 417.647, 262.75], ["M9", 417.647, 269.75], ["M9", 417.647, 276.75], ["M9", 412.091, 262.75], ["M9", 412.091, 269.75], ["M9", 412.091, 276.75], ["M9", 406.535, 262.75], ["M9", 406.535, 269.75], ["M9", 406.535, 276.75], ["M9", 417.647, 312.75], ["M9", 417.647, 319.75], ["M9", 417.647, 326.75], ["M9", 412.091, 312.75], ["M9", 412.091, 319.75], ["M9", 412.091, 326.75], ["M9", 406.535, 312.75], ["M9", 406.535, 319.75], ["M9", 406.535, 326.75]]
sources.VSS = [["M9", 42.617, 37.75], ["M9", 42.617, 44.75], ["M9", 42.617, 51.75], ["M9", 37.061, 37.75], ["M9", 37.061, 44.75], ["M9", 37.061, 51.75], ["M9", 31.505, 37.75], ["M9", 31.505, 44.75], ["M9", 31.505, 51.75], ["M9", 42.617, 87.75], ["M9", 42.617, 94.75], ["M9", 42.617, 101.75], ["M9", 37.061, 87.75], ["M9", 37.061, 94.75], ["M9", 37.061, 101.75], ["M9", 31.505, 87.75], ["M9", 31.505, 94.75], ["M9", 31.505, 101.75], ["M9", 42.617, 137.75], ["M9", 42.617, 144.75], ["M9", 42.617, 151.75], ["M9", 37.061, 137.75], ["M9", 37.061, 144.75], ["M9", 37.061, 151.75], ["M9", 31.505, 137.75], ["M9", 31.505, 144.75], ["M9", 31.505, 151.75], ["M9", 42.617, 187.75], ["M9", 42.617, 194.75], ["M9", 42.617, 201.75], ["M9", 37.061, 187.75], ["M9", 37.061, 194.75], ["M9", 37.061, 201.75], ["M9", 31.505, 187.75], ["M9", 31.505, 194.75], ["M9", 31.505, 201.75], ["M9", 42.617, 237.75], ["M9", 42.617, 244.75], ["M9", 42.617, 251.75], ["M9", 37.061, 237.75], ["M9", 37.061, 244.75], ["M9", 37.061, 251.75], ["M9", 31.505, 237.75], ["M9", 31.505, 244.75], ["M9", 31.505, 251.75], ["M9", 42.617, 287.75], ["M9", 42.617, 294.75], ["M9", 42.617, 301.75], ["M9", 37.061, 287.75], ["M9", 37.061, 294.75], ["M9", 37.061, 301.75], ["M9", 31.505, 287.75], ["M9", 31.505, 294.75], ["M9", 31.505, 301.75], ["M9", 42.617, 337.75], ["M9", 42.617, 344.75], ["M9", 42.617, 351.75], ["M9", 37.061, 337.75], ["M9", 37.061, 344.75], ["M9", 37.061, 351.75], ["M9", 31.505, 337.75], ["M9", 31.505, 344.75], ["M9", 31.505, 351.75], ["M9", 92.621, 37.75], ["M9", 92.621, 44.75], ["M9", 92.621, 51.75], ["M9", 87.065, 37.75], ["M9", 87.065, 44.75], ["M9", 87.065, 51.75], ["M9", 81.509, 37.75], ["M9", 81.509, 44.75], ["M9", 81.509, 51.75], ["M9", 92.621, 87.75], ["M9", 92.621, 94.75], ["M9", 92.621, 101.75], ["M9", 87.065, 87.75], ["M9", 87.065, 94.75], ["M9", 87.065, 101.75], ["M9", 81.509, 87.75], ["M9", 81.509, 94.75], ["M9", 81.509, 101.75], ["M9", 92.621, 137.75], ["M9", 92.621, 144.75], ["M9", 92.621, 151.75], ["M9", 87.065, 137.75], ["M9", 87.065, 144.75], ["M9", 87.065, 151.75], ["M9", 81.509, 137.75], ["M9", 81.509, 144.75], ["M9", 81.509, 151.75], ["M9", 92.621, 187.75], ["M9", 92.621, 194.75], ["M9", 92.621, 201.75], ["M9", 87.065, 187.75], ["M9", 87.065, 194.75], ["M9", 87.065, 201.75], ["M9", 81.509, 187.75], ["M9", 81.509, 194.75], ["M9", 81.509, 201.75], ["M9", 92.621, 237.75], ["M9", 92.621, 244.75], ["M9", 92.621, 251.75], ["M9", 87.065, 237.75], ["M9", 87.065, 244.75], ["M9", 87.065, 251.75], ["M9", 81.509, 237.75], ["M9", 81.509, 244.75], ["M9", 81.509, 251.75], ["M9", 92.621, 287.75], ["M9", 92.621, 294.75], ["M9", 92.621, 301.75], ["M9", 87.065, 287.75], ["M9", 87.065, 294.75], ["M9", 87.065, 301.75], ["M9", 81.509, 287.75], ["M9", 81.509, 294.75], ["M9", 81.509, 301.75], ["M9", 92.621, 337.75], ["M9", 92.621, 344.75], ["M9", 92.621, 351.75], ["M9", 87.065, 337.75], ["M9", 87.065, 344.75], ["M9", 87.065, 351.75], ["M9", 81.509, 337.75], ["M9", 81.509, 344.75], ["M9", 81.509, 351.75], ["M9", 142.625, 37.75], ["M9", 142.625, 44.75], ["M9", 142.625, 51.75], ["M9", 137.069, 37.75], ["M9", 137.069, 44.75], ["M9", 137.069, 51.75], ["M9", 131.513, 37.75], ["M9", 131.513, 44.75], ["M9", 131.513, 51.75], ["M9", 142.625, 87.75], ["M9", 142.625, 94.75], ["M9", 142.625, 101.75], ["M9", 137.069, 87.75], ["M9", 137.069, 94.75], ["M9", 137.069, 101.75], ["M9", 131.513, 87.75], ["M9", 131.513, 94.75], ["M9", 131.513, 101.75], ["M9", 142.625, 137.75], ["M9", 142.625, 144.75], ["M9", 142.625, 151.75], ["M9", 137.069, 137.75], ["M9", 137.069, 144.75], ["M9", 137.069, 151.75], ["M9", 131.513, 137.75], ["M9", 131.513, 144.75], ["M9", 131.513, 151.75], ["M9", 142.625, 187.75], ["M9", 142.625, 194.75], ["M9", 142.625, 201.75], ["M9", 137.069, 187.75], ["M9", 137.069, 194.75], ["M9", 137.069, 201.75], ["M9", 131.513, 187.75], ["M9", 131.513, 194.75], ["M9", 131.513, 201.75], ["M9", 142.625, 237.75], ["M9", 142.625, 244.75], ["M9", 142.625, 251.75], ["M9", 137.069, 237.75], ["M9", 137.069, 244.75], ["M9", 137.069, 251.75], ["M9", 131.513, 237.75], ["M9", 131.513, 244.75], ["M9", 131.513, 251.75], ["M9", 142.625, 287.75], ["M9", 142.625, 294.75], ["M9", 142.625, 301.75], ["M9", 137.069, 287.75], ["M9", 137.069, 294.75], ["M9", 137.069, 301.75], ["M9", 131.513, 287.75], ["M9", 131.513, 294.75], ["M9", 131.513, 301.75], ["M9", 142.625, 337.75], ["M9", 142.625, 344.75], ["M9", 142.625, 351.75], ["M9", 137.069, 337.75], ["M9", 137.069, 344.75], ["M9", 137.069, 351.75], ["M9", 131.513, 337.75], ["M9", 131.513, 344.75], ["M9", 131.513, 351.75], ["M9", 192.629, 37.75], ["M9", 192.629, 44.75], ["M9", 192.629, 51.75], ["M9", 187.073, 37.75], ["M9", 187.073, 44.75], ["M9", 187.073, 51.75], ["M9", 181.517, 37.75], ["M9", 181.517, 44.75], ["M9", 181.517, 51.75], ["M9", 192.629, 87.75], ["M9", 192.629, 94.75], ["M9", 192.629, 101.75], ["M9", 187.073, 87.75], ["M9", 187.073, 94.75], ["M9", 187.073, 101.75], ["M9", 181.517, 87.75], ["M9", 181.517, 94.75], ["M9", 181.517, 101.75], ["M9", 192.629, 137.75], ["M9", 192.629, 144.75], ["M9", 192.629, 151.75], ["M9", 187.073, 137.75], ["M9", 187.073, 144.75], ["M9", 187.073, 151.75], ["M9", 181.517, 137.75], ["M9", 181.517, 144.75], ["M9", 181.517, 151.75], ["M9", 192.629, 187.75], ["M9", 192.629, 194.75], ["M9", 192.629, 201.75], ["M9", 187.073, 187.75], ["M9", 187.073, 194.75], ["M9", 187.073, 201.75], ["M9", 181.517, 187.75], ["M9", 181.517, 194.75], ["M9", 181.517, 201.75], ["M9", 192.629, 237.75], ["M9", 192.629, 244.75], ["M9", 192.629, 251.75], ["M9", 187.073, 237.75], ["M9", 187.073, 244.75], ["M9", 187.073, 251.75], ["M9", 181.517, 237.75], ["M9", 181.517, 244.75], ["M9", 181.517, 251.75], ["M9", 192.629, 287.75], ["M9", 192.629, 294.75], ["M9", 192.629, 301.75], ["M9", 187.073, 287.75], ["M9", 187.073, 294.75], ["M9", 187.073, 301.75], ["M9", 181.517, 287.75], ["M9", 181.517, 294.75], ["M9", 181.517, 301.75], ["M9", 192.629, 337.75], ["M9", 192.629, 344.75], ["M9", 192.629, 351.75], ["M9", 187.073, 337.75], ["M9", 187.073, 344.75], ["M9", 187.073, 351.75], ["M9", 181.517, 337.75], ["M9", 181.517, 344.75], ["M9", 181.517, 351.75], ["M9", 242.633, 37.75], ["M9", 242.633, 44.75], ["M9", 242.633, 51.75], ["M9", 237.077, 37.75], ["M9", 237.077, 44.75], ["M9", 237.077, 51.75], ["M9", 231.521, 37.75], ["M9", 231.521, 44.75], ["M9", 231.521, 51.75], ["M9", 242.633, 87.75], ["M9", 242.633, 94.75], ["M9", 242.633, 101.75], ["M9", 237.077, 87.75], ["M9", 237.077, 94.75], ["M9", 237.077, 101.75], ["M9", 231.521, 87.75], ["M9", 231.521, 94.75], ["M9", 231.521, 101.75], ["M9", 242.633, 137.75], ["M9", 242.633, 144.75], ["M9", 242.633, 151.75], ["M9", 237.077, 137.75], ["M9", 237.077, 144.75], ["M9", 237.077, 151.75], ["M9", 231.521, 137.75], ["M9", 231.521, 144.75], ["M9", 231.521, 151.75], ["M9", 242.633, 187.75], ["M9", 242.633, 194.75], ["M9", 242.633, 201.75], ["M9", 237.077, 187.75], ["M9", 237.077, 194.75], ["M9", 237.077, 201.75], ["M9", 231.521, 187.75], ["M9", 231.521, 194.75], ["M9", 231.521, 201.75], ["M9", 242.633, 237.75], ["M9", 242.633, 244.75], ["M9", 242.633, 251.75], ["M9", 237.077, 237.75], ["M9", 237.077, 244.75], ["M9", 237.077, 251.75], ["M9", 231.521, 237.75], ["M9", 231.521, 244.75], ["M9", 231.521, 251.75], ["M9", 242.633, 287.75], ["M9", 242.633, 294.75], ["M9", 242.633, 301.75], ["M9", 237.077, 287.75], ["M9", 237.077, 294.75], ["M9", 237.077, 301.75], ["M9", 231.521, 287.75], ["M9", 231.521, 294.75], ["M9", 231.521, 301.75], ["M9", 242.633, 337.75], ["M9", 242.633, 344.75], ["M9", 242.633, 351.75], ["M9", 237.077, 337.75], ["M9", 237.077, 344.75], ["M9", 237.077, 351.75], ["M9", 231.521, 337.75], ["M9", 231.521, 344.75], ["M9", 231.521, 351.75], ["M9", 292.637, 37.75], ["M9", 292.637, 44.75], ["M9", 292.637, 51.75], ["M9", 287.081, 37.75], ["M9", 287.081, 44.75], ["M9", 287.081, 51.75], ["M9", 281.525, 37.75], ["M9", 281.525, 44.75], ["M9", 281.525, 51.75], ["M9", 292.637, 87.75], ["M9", 292.637, 94.75], ["M9", 292.637, 101.75], ["M9", 287.081, 87.75], ["M9", 287.081, 94.75], ["M9", 287.081, 101.75], ["M9", 281.525, 87.75], ["M9", 281.525, 94.75], ["M9", 281.525, 101.75], ["M9", 292.637, 137.75], ["M9", 292.637, 144.75], ["M9", 292.637, 151.75], ["M9", 287.081, 137.75], ["M9", 287.081, 144.75], ["M9", 287.081, 151.75], ["M9", 281.525, 137.75], ["M9", 281.525, 144.75], ["M9", 281.525, 151.75], ["M9", 292.637, 187.75], ["M9", 292.637, 194.75], ["M9", 292.637, 201.75], ["M9", 287.081, 187.75], ["M9", 287.081, 194.75], ["M9", 287.081, 201.75], ["M9", 281.525, 187.75], ["M9", 281.525, 194.75], ["M9", 281.525, 201.75], ["M9", 292.637, 237.75], ["M9", 292.637, 244.75], ["M9", 292.637, 251.75], ["M9", 287.081, 237.75], ["M9", 287.081, 244.75], ["M9", 287.081, 251.75], ["M9", 281.525, 237.75], ["M9", 281.525, 244.75], ["M9", 281.525, 251.75], ["M9", 292.637, 287.75], ["M9", 292.637, 294.75], ["M9", 292.637, 301.75], ["M9", 287.081, 287.75], ["M9", 287.081, 294.75], ["M9", 287.081, 301.75], ["M9", 281.525, 287.75], ["M9", 281.525, 294.75], ["M9", 281.525, 301.75], ["M9", 292.637, 337.75], ["M9", 292.637, 344.75], ["M9", 292.637, 351.75], ["M9", 287.081, 337.75], ["M9", 287.081, 344.75], ["M9", 287.081, 351.75], ["M9", 281.525, 337.75], ["M9", 281.525, 344.75], ["M9", 281.525, 351.75], ["M9", 342.641, 37.75], ["M9", 342.641, 44.75], ["M9", 342.641, 51.75], ["M9", 337.085, 37.75], ["M9", 337.085, 44.75], ["M9", 337.085, 51.75], ["M9", 331.529, 37.75], ["M9", 331.529, 44.75], ["M9", 331.529, 51.75], ["M9", 342.641, 87.75], ["M9", 342.641, 94.75], ["M9", 342.641, 101.75], ["M9", 337.085, 87.75], ["M9", 337.085, 94.75], ["M9", 337.085, 101.75], ["M9", 331.529, 87.75], ["M9", 331.529, 94.75], ["M9", 331.529, 101.75], ["M9", 342.641, 137.75], ["M9", 342.641, 144.75], ["M9", 342.641, 151.75], ["M9", 337.085, 137.75], ["M9", 337.085, 144.75], ["M9", 337.085, 151.75], ["M9", 331.529, 137.75], ["M9", 331.529, 144.75], ["M9", 331.529, 151.75], ["M9", 342.641, 187.75], ["M9", 342.641, 194.75], ["M9", 342.641, 201.75], ["M9", 337.085, 187.75], ["M9", 337.085, 194.75], ["M9", 337.085, 201.75], ["M9", 331.529, 187.75], ["M9", 331.529, 194.75], ["M9", 331.529, 201.75], ["M9", 342.641, 237.75], ["M9", 342.641, 244.75], ["M9", 342.641, 251.75], ["M9", 337.085, 237.75], ["M9", 337.085, 244.75], ["M9", 337.085, 251.75], ["M9", 331.529, 237.75], ["M9", 331.529, 244.75], ["M9", 331.529, 251.75], ["M9", 342.641, 287.75], ["M9", 342.641, 294.75], ["M9", 342.641, 301.75], ["M9", 337.085, 287.75], ["M9", 337.085, 294.75], ["M9", 337.085, 301.75], ["M9", 331.529, 287.75], ["M9", 331.529, 294.75], ["M9", 331.529, 301.75], ["M9", 342.641, 337.75], ["M9", 342.641, 344.75], ["M9", 342.641, 351.75], ["M9", 337.085, 337.75], ["M9", 337.085, 344.75], ["M9", 337.085, 351.75], ["M9", 331.529, 337.75], ["M9", 331.529, 344.75], ["M9", 331.529, 351.75], ["M9", 392.645, 37.75], ["M9", 392.645, 44.75], ["M9", 392.645, 51.75], ["M9", 387.089, 37.75], ["M9", 387.089, 44.75], ["M9", 387.089, 51.75], ["M9", 381.533, 37.75], ["M9", 381.533, 44.75], ["M9", 381.533, 51.75], ["M9", 392.645, 87.75], ["M9", 392.645, 94.75], ["M9", 392.645, 101.75], ["M9", 387.089, 87.75], ["M9", 387.089, 94.75], ["M9", 387.089, 101.75], ["M9", 381.533, 87.75], ["M9", 381.533, 94.75], ["M9", 381.533, 101.75], ["M9", 392.645, 137.75], ["M9", 392.645, 144.75], ["M9", 392.645, 151.75], ["M9", 387.089, 137.75], ["M9", 387.089, 144.75], ["M9", 387.089, 151.75], ["M9", 381.533, 137.75], ["M9", 381.533, 144.75], ["M9", 381.533, 151.75], ["M9", 392.645, 187.75], ["M9", 392.645, 194.75], ["M9", 392.645, 201.75], ["M9", 387.089, 187.75], ["M9", 387.089, 194.75], ["M9", 387.089, 201.75], ["M9", 381.533, 187.75], ["M9", 381.533, 194.75], ["M9", 381.533, 201.75], ["M9", 392.645, 237.75], ["M9", 392.645, 244.75], ["M9", 392.645, 251.75], ["M9", 387.089, 237.75], ["M9", 387.089, 244.75], ["M9", 387.089, 251.75], ["M9", 381.533, 237.75], ["M9", 381.533, 244.75], ["M9", 381.533, 251.75], ["M9", 392.645, 287.75], ["M9", 392.645, 294.75], ["M9", 392.645, 301.75], ["M9", 387.089, 287.75], ["M9", 387.089, 294.75], ["M9", 387.089, 301.75], ["M9", 381.533, 287.75], ["M9", 381.533, 294.75], ["M9", 381.533, 301.75], ["M9", 392.645, 337.75], ["M9", 392.645, 344.75], ["M9", 392.645, 351.75], ["M9", 387.089, 337.75], ["M9", 387.089, 344.75], ["M9", 387.089, 351.75], ["M9", 381.533, 337.75], ["M9", 381.533, 344.75], ["M9", 381.533, 351.75], ["M9", 442.649, 37.75], ["M9", 442.649, 44.75], ["M9", 442.649, 51.75], ["M9", 437.093, 37.75], ["M9", 437.093, 44.75], ["M9", 437.093, 51.75], ["M9", 431.537, 37.75], ["M9", 431.537, 44.75], ["M9", 431.537, 51.75], ["M9", 442.649, 87.75], ["M9", 442.649, 94.75], ["M9", 442.649, 101.75], ["M9", 437.093, 87.75], ["M9", 437.093, 94.75], ["M9", 437.093, 101.75], ["M9", 431.537, 87.75], ["M9", 431.537, 94.75], ["M9", 431.537, 101.75], ["M9", 442.649, 137.75], ["M9", 442.649, 144.75], ["M9", 442.649, 151.75], ["M9", 437.093, 137.75], ["M9", 437.093, 144.75], ["M9", 437.093, 151.75], ["M9", 431.537, 137.75], ["M9", 431.537, 144.75], ["M9", 431.537, 151.75], ["M9", 442.649, 187.75], ["M9", 442.649, 194.75], ["M9", 442.649, 201.75], ["M9", 437.093, 187.75], ["M9", 437.093, 194.75], ["M9", 437.093, 201.75], ["M9", 431.537, 187.75], ["M9", 431.537, 194.75], ["M9", 431.537, 201.75], ["M9", 442.649, 237.75], ["M9", 442.649, 244.75], ["M9", 442.649, 251.75], ["M9", 437.093, 237.75], ["M9", 437.093, 244.75], ["M9", 437.093, 251.75], ["M9", 431.537, 237.75], ["M9", 431.537, 244.75], ["M9", 431.537, 251.75], ["M9", 442.649, 287.75], ["M9", 442.649, 294.75], ["M9", 442.649, 301.75], ["M9", 437.093, 287.75], ["M9", 437.093, 294.75], ["M9", 437.093, 301.75], ["M9", 431.537, 287.75], ["M9", 431.537, 294.75], ["M9", 431.537, 301.75], ["M9", 442.649, 337.75], ["M9", 442.649, 344.75], ["M9", 442.649, 351.75], ["M9", 437.093, 337.75], ["M9", 437.093, 344.75], ["M9", 437.093, 351.75], ["M9", 431.537, 337.75], ["M9", 431.537, 344.75], ["M9", 431.537, 351.75]]
