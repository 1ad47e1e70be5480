# written by scripts/bump_sources.py from the top grid: 7 x 7 bumps at 50 um, feed points 2 um apart on the M9 straps under each pad
[power.sources]
VDD = [["M9", 44.089, 29.570], ["M9", 44.089, 31.570], ["M9", 44.089, 33.570], ["M9", 44.089, 35.570], ["M9", 44.089, 37.570], ["M9", 44.089, 39.570], ["M9", 44.089, 41.570], ["M9", 44.089, 43.570], ["M9", 38.240, 29.570], ["M9", 38.240, 31.570], ["M9", 38.240, 33.570], ["M9", 38.240, 35.570], ["M9", 38.240, 37.570], ["M9", 38.240, 39.570], ["M9", 38.240, 41.570], ["M9", 38.240, 43.570], ["M9", 31.990, 29.570], ["M9", 31.990, 31.570], ["M9", 31.990, 33.570], ["M9", 31.990, 35.570], ["M9", 31.990, 37.570], ["M9", 31.990, 39.570], ["M9", 31.990, 41.570], ["M9", 31.990, 43.570], ["M9", 44.089, 129.570], ["M9", 44.089, 131.570], ["M9", 44.089, 133.570], ["M9", 44.089, 135.570], ["M9", 44.089, 137.570], ["M9", 44.089, 139.570], ["M9", 44.089, 141.570], ["M9", 44.089, 143.570], ["M9", 38.240, 129.570], ["M9", 38.240, 131.570], ["M9", 38.240, 133.570], ["M9", 38.240, 135.570], ["M9", 38.240, 137.570], ["M9", 38.240, 139.570], ["M9", 38.240, 141.570], ["M9", 38.240, 143.570], ["M9", 31.990, 129.570], ["M9", 31.990, 131.570], ["M9", 31.990, 133.570], ["M9", 31.990, 135.570], ["M9", 31.990, 137.570], ["M9", 31.990, 139.570], ["M9", 31.990, 141.570], ["M9", 31.990, 143.570], ["M9", 44.089, 229.570], ["M9", 44.089, 231.570], ["M9", 44.089, 233.570], ["M9", 44.089, 235.570], ["M9", 44.089, 237.570], ["M9", 44.089, 239.570], ["M9", 44.089, 241.570], ["M9", 44.089, 243.570], ["M9", 38.240, 229.570], ["M9", 38.240, 231.570], ["M9", 38.240, 233.570], ["M9", 38.240, 235.570], ["M9", 38.240, 237.570], ["M9", 38.240, 239.570], ["M9", 38.240, 241.570], ["M9", 38.240, 243.570], ["M9", 31.990, 229.570], ["M9", 31.990, 231.570], ["M9", 31.990, 233.570], ["M9", 31.990, 235.570], ["M9", 31.990, 237.570], ["M9", 31.990, 239.570], ["M9", 31.990, 241.570], ["M9", 31.990, 243.570], ["M9", 44.089, 329.570], ["M9", 44.089, 331.570], ["M9", 44.089, 333.570], ["M9", 44.089, 335.570], ["M9", 44.089, 337.570], ["M9", 44.089, 339.570], ["M9", 44.089, 341.570], ["M9", 44.089, 343.570], ["M9", 38.240, 329.570], ["M9", 38.240, 331.570], ["M9", 38.240, 333.570], ["M9", 38.240, 335.570], ["M9", 38.240, 337.570], ["M9", 38.240, 339.570], ["M9", 38.240, 341.570], ["M9", 38.240, 343.570], ["M9", 31.990, 329.570], ["M9", 31.990, 331.570], ["M9", 31.990, 333.570], ["M9", 31.990, 335.570], ["M9", 31.990, 337.570], ["M9", 31.990, 339.570], ["M9", 31.990, 341.570], ["M9", 31.990, 343.570], ["M9", 94.089, 79.570], ["M9", 94.089, 81.570], ["M9", 94.089, 83.570], ["M9", 94.089, 85.570], ["M9", 94.089, 87.570], ["M9", 94.089, 89.570], ["M9", 94.089, 91.570], ["M9", 94.089, 93.570], ["M9", 88.240, 79.570], ["M9", 88.240, 81.570], ["M9", 88.240, 83.570], ["M9", 88.240, 85.570], ["M9", 88.240, 87.570], ["M9", 88.240, 89.570], ["M9", 88.240, 91.570], ["M9", 88.240, 93.570], ["M9", 81.990, 79.570], ["M9", 81.990, 81.570], ["M9", 81.990, 83.570], ["M9", 81.990, 85.570], ["M9", 81.990, 87.570], ["M9", 81.990, 89.570], ["M9", 81.990, 91.570], ["M9", 81.990, 93.570], ["M9", 94.089, 179.570], ["M9", 94.089, 181.570], ["M9", 94.089, 183.570], ["M9", 94.089, 185.570], ["M9", 94.089, 187.570], ["M9", 94.089, 189.570], ["M9", 94.089, 191.570], ["M9", 94.089, 193.570], ["M9", 88.240, 179.570], ["M9", 88.240, 181.570], ["M9", 88.240, 183.570], ["M9", 88.240, 185.570], ["M9", 88.240, 187.570], ["M9", 88.240, 189.570], ["M9", 88.240, 191.570], ["M9", 88.240, 193.570], ["M9", 81.990, 179.570], ["M9", 81.990, 181.570], ["M9", 81.990, 183.570], ["M9", 81.990, 185.570], ["M9", 81.990, 187.570], ["M9", 81.990, 189.570], ["M9", 81.990, 191.570], ["M9", 81.990, 193.570], ["M9", 94.089, 279.570], ["M9", 94.089, 281.570], ["M9", 94.089, 283.570], ["M9", 94.089, 285.570], ["M9", 94.089, 287.570], ["M9", 94.089, 289.570], ["M9", 94.089, 291.570], ["M9", 94.089, 293.570], ["M9", 88.240, 279.570], ["M9", 88.240, 281.570], ["M9", 88.240, 283.570], ["M9", 88.240, 285.570], ["M9", 88.240, 287.570], ["M9", 88.240, 289.570], ["M9", 88.240, 291.570], ["M9", 88.240, 293.570], ["M9", 81.990, 279.570], ["M9", 81.990, 281.570], ["M9", 81.990, 283.570], ["M9", 81.990, 285.570], ["M9", 81.990, 287.570], ["M9", 81.990, 289.570], ["M9", 81.990, 291.570], ["M9", 81.990, 293.570], ["M9", 144.089, 29.570], ["M9", 144.089, 31.570], ["M9", 144.089, 33.570], ["M9", 144.089, 35.570], ["M9", 144.089, 37.570], ["M9", 144.089, 39.570], ["M9", 144.089, 41.570], ["M9", 144.089, 43.570], ["M9", 138.240, 29.570], ["M9", 138.240, 31.570], ["M9", 138.240, 33.570], ["M9", 138.240, 35.570], ["M9", 138.240, 37.570], ["M9", 138.240, 39.570], ["M9", 138.240, 41.570], ["M9", 138.240, 43.570], ["M9", 131.990, 29.570], ["M9", 131.990, 31.570], ["M9", 131.990, 33.570], ["M9", 131.990, 35.570], ["M9", 131.990, 37.570], ["M9", 131.990, 39.570], ["M9", 131.990, 41.570], ["M9", 131.990, 43.570], ["M9", 144.089, 129.570], ["M9", 144.089, 131.570], ["M9", 144.089, 133.570], ["M9", 144.089, 135.570], ["M9", 144.089, 137.570], ["M9", 144.089, 139.570], ["M9", 144.089, 141.570], ["M9", 144.089, 143.570], ["M9", 138.240, 129.570], ["M9", 138.240, 131.570], ["M9", 138.240, 133.570], ["M9", 138.240, 135.570], ["M9", 138.240, 137.570], ["M9", 138.240, 139.570], ["M9", 138.240, 141.570], ["M9", 138.240, 143.570], ["M9", 131.990, 129.570], ["M9", 131.990, 131.570], ["M9", 131.990, 133.570], ["M9", 131.990, 135.570], ["M9", 131.990, 137.570], ["M9", 131.990, 139.570], ["M9", 131.990, 141.570], ["M9", 131.990, 143.570], ["M9", 144.089, 229.570], ["M9", 144.089, 231.570], ["M9", 144.089, 233.570], ["M9", 144.089, 235.570], ["M9", 144.089, 237.570], ["M9", 144.089, 239.570], ["M9", 144.089, 241.570], ["M9", 144.089, 243.570], ["M9", 138.240, 229.570], ["M9", 138.240, 231.570], ["M9", 138.240, 233.570], ["M9", 138.240, 235.570], ["M9", 138.240, 237.570], ["M9", 138.240, 239.570], ["M9", 138.240, 241.570], ["M9", 138.240, 243.570], ["M9", 131.990, 229.570], ["M9", 131.990, 231.570], ["M9", 131.990, 233.570], ["M9", 131.990, 235.570], ["M9", 131.990, 237.570], ["M9", 131.990, 239.570], ["M9", 131.990, 241.570], ["M9", 131.990, 243.570], ["M9", 144.089, 329.570], ["M9", 144.089, 331.570], ["M9", 144.089, 333.570], ["M9", 144.089, 335.570], ["M9", 144.089, 337.570], ["M9", 144.089, 339.570], ["M9", 144.089, 341.570], ["M9", 144.089, 343.570], ["M9", 138.240, 329.570], ["M9", 138.240, 331.570], ["M9", 138.240, 333.570], ["M9", 138.240, 335.570], ["M9", 138.240, 337.570], ["M9", 138.240, 339.570], ["M9", 138.240, 341.570], ["M9", 138.240, 343.570], ["M9", 131.990, 329.570], ["M9", 131.990, 331.570], ["M9", 131.990, 333.570], ["M9", 131.990, 335.570], ["M9", 131.990, 337.570], ["M9", 131.990, 339.570], ["M9", 131.990, 341.570], ["M9", 131.990, 343.570], ["M9", 194.089, 79.570], ["M9", 194.089, 81.570], ["M9", 194.089, 83.570], ["M9", 194.089, 85.570], ["M9", 194.089, 87.570], ["M9", 194.089, 89.570], ["M9", 194.089, 91.570], ["M9", 194.089, 93.570], ["M9", 188.240, 79.570], ["M9", 188.240, 81.570], ["M9", 188.240, 83.570], ["M9", 188.240, 85.570], ["M9", 188.240, 87.570], ["M9", 188.240, 89.570], ["M9", 188.240, 91.570], ["M9", 188.240, 93.570], ["M9", 181.990, 79.570], ["M9", 181.990, 81.570], ["M9", 181.990, 83.570], ["M9", 181.990, 85.570], ["M9", 181.990, 87.570], ["M9", 181.990, 89.570], ["M9", 181.990, 91.570], ["M9", 181.990, 93.570], ["M9", 194.089, 179.570], ["M9", 194.089, 181.570], ["M9", 194.089, 183.570], ["M9", 194.089, 185.570], ["M9", 194.089, 187.570], ["M9", 194.089, 189.570], ["M9", 194.089, 191.570], ["M9", 194.089, 193.570], ["M9", 188.240, 179.570], ["M9", 188.240, 181.570], ["M9", 188.240, 183.570], ["M9", 188.240, 185.570], ["M9", 188.240, 187.570], ["M9", 188.240, 189.570], ["M9", 188.240, 191.570], ["M9", 188.240, 193.570], ["M9", 181.990, 179.570], ["M9", 181.990, 181.570], ["M9", 181.990, 183.570], ["M9", 181.990, 185.570], ["M9", 181.990, 187.570], ["M9", 181.990, 189.570], ["M9", 181.990, 191.570], ["M9", 181.990, 193.570], ["M9", 194.089, 279.570], ["M9", 194.089, 281.570], ["M9", 194.089, 283.570], ["M9", 194.089, 285.570], ["M9", 194.089, 287.570], ["M9", 194.089, 289.570], ["M9", 194.089, 291.570], ["M9", 194.089, 293.570], ["M9", 188.240, 279.570], ["M9", 188.240, 281.570], ["M9", 188.240, 283.570], ["M9", 188.240, 285.570], ["M9", 188.240, 287.570], ["M9", 188.240, 289.570], ["M9", 188.240, 291.570], ["M9", 188.240, 293.570], ["M9", 181.990, 279.570], ["M9", 181.990, 281.570], ["M9", 181.990, 283.570], ["M9", 181.990, 285.570], ["M9", 181.990, 287.570], ["M9", 181.990, 289.570], ["M9", 181.990, 291.570], ["M9", 181.990, 293.570], ["M9", 244.089, 29.570], ["M9", 244.089, 31.570], ["M9", 244.089, 33.570], ["M9", 244.089, 35.570], ["M9", 244.089, 37.570], ["M9", 244.089, 39.570], ["M9", 244.089, 41.570], ["M9", 244.089, 43.570], ["M9", 238.240, 29.570], ["M9", 238.240, 31.570], ["M9", 238.240, 33.570], ["M9", 238.240, 35.570], ["M9", 238.240, 37.570], ["M9", 238.240, 39.570], ["M9", 238.240, 41.570], ["M9", 238.240, 43.570], ["M9", 231.990, 29.570], ["M9", 231.990, 31.570], ["M9", 231.990, 33.570], ["M9", 231.990, 35.570], ["M9", 231.990, 37.570], ["M9", 231.990, 39.570], ["M9", 231.990, 41.570], ["M9", 231.990, 43.570], ["M9", 244.089, 129.570], ["M9", 244.089, 131.570], ["M9", 244.089, 133.570], ["M9", 244.089, 135.570], ["M9", 244.089, 137.570], ["M9", 244.089, 139.570], ["M9", 244.089, 141.570], ["M9", 244.089, 143.570], ["M9", 238.240, 129.570], ["M9", 238.240, 131.570], ["M9", 238.240, 133.570], ["M9", 238.240, 135.570], ["M9", 238.240, 137.570], ["M9", 238.240, 139.570], ["M9", 238.240, 141.570], ["M9", 238.240, 143.570], ["M9", 231.990, 129.570], ["M9", 231.990, 131.570], ["M9", 231.990, 133.570], ["M9", 231.990, 135.570], ["M9", 231.990, 137.570], ["M9", 231.990, 139.570], ["M9", 231.990, 141.570], ["M9", 231.990, 143.570], ["M9", 244.089, 229.570], ["M9", 244.089, 231.570], ["M9", 244.089, 233.570], ["M9", 244.089, 235.570], ["M9", 244.089, 237.570], ["M9", 244.089, 239.570], ["M9", 244.089, 241.570], ["M9", 244.089, 243.570], ["M9", 238.240, 229.570], ["M9", 238.240, 231.570], ["M9", 238.240, 233.570], ["M9", 238.240, 235.570], ["M9", 238.240, 237.570], ["M9", 238.240, 239.570], ["M9", 238.240, 241.570], ["M9", 238.240, 243.570], ["M9", 231.990, 229.570], ["M9", 231.990, 231.570], ["M9", 231.990, 233.570], ["M9", 231.990, 235.570], ["M9", 231.990, 237.570], ["M9", 231.990, 239.570], ["M9", 231.990, 241.570], ["M9", 231.990, 243.570], ["M9", 244.089, 329.570], ["M9", 244.089, 331.570], ["M9", 244.089, 333.570], ["M9", 244.089, 335.570], ["M9", 244.089, 337.570], ["M9", 244.089, 339.570], ["M9", 244.089, 341.570], ["M9", 244.089, 343.570], ["M9", 238.240, 329.570], ["M9", 238.240, 331.570], ["M9", 238.240, 333.570], ["M9", 238.240, 335.570], ["M9", 238.240, 337.570], ["M9", 238.240, 339.570], ["M9", 238.240, 341.570], ["M9", 238.240, 343.570], ["M9", 231.990, 329.570], ["M9", 231.990, 331.570], ["M9", 231.990, 333.570], ["M9", 231.990, 335.570], ["M9", 231.990, 337.570], ["M9", 231.990, 339.570], ["M9", 231.990, 341.570], ["M9", 231.990, 343.570], ["M9", 294.089, 79.570], ["M9", 294.089, 81.570], ["M9", 294.089, 83.570], ["M9", 294.089, 85.570], ["M9", 294.089, 87.570], ["M9", 294.089, 89.570], ["M9", 294.089, 91.570], ["M9", 294.089, 93.570], ["M9", 288.240, 79.570], ["M9", 288.240, 81.570], ["M9", 288.240, 83.570], ["M9", 288.240, 85.570], ["M9", 288.240, 87.570], ["M9", 288.240, 89.570], ["M9", 288.240, 91.570], ["M9", 288.240, 93.570], ["M9", 281.990, 79.570], ["M9", 281.990, 81.570], ["M9", 281.990, 83.570], ["M9", 281.990, 85.570], ["M9", 281.990, 87.570], ["M9", 281.990, 89.570], ["M9", 281.990, 91.570], ["M9", 281.990, 93.570], ["M9", 294.089, 179.570], ["M9", 294.089, 181.570], ["M9", 294.089, 183.570], ["M9", 294.089, 185.570], ["M9", 294.089, 187.570], ["M9", 294.089, 189.570], ["M9", 294.089, 191.570], ["M9", 294.089, 193.570], ["M9", 288.240, 179.570], ["M9", 288.240, 181.570], ["M9", 288.240, 183.570], ["M9", 288.240, 185.570], ["M9", 288.240, 187.570], ["M9", 288.240, 189.570], ["M9", 288.240, 191.570], ["M9", 288.240, 193.570], ["M9", 281.990, 179.570], ["M9", 281.990, 181.570], ["M9", 281.990, 183.570], ["M9", 281.990, 185.570], ["M9", 281.990, 187.570], ["M9", 281.990, 189.570], ["M9", 281.990, 191.570], ["M9", 281.990, 193.570], ["M9", 294.089, 279.570], ["M9", 294.089, 281.570], ["M9", 294.089, 283.570], ["M9", 294.089, 285.570], ["M9", 294.089, 287.570], ["M9", 294.089, 289.570], ["M9", 294.089, 291.570], ["M9", 294.089, 293.570], ["M9", 288.240, 279.570], ["M9", 288.240, 281.570], ["M9", 288.240, 283.570], ["M9", 288.240, 285.570], ["M9", 288.240, 287.570], ["M9", 288.240, 289.570], ["M9", 288.240, 291.570], ["M9", 288.240, 293.570], ["M9", 281.990, 279.570], ["M9", 281.990, 281.570], ["M9", 281.990, 283.570], ["M9", 281.990, 285.570], ["M9", 281.990, 287.570], ["M9", 281.990, 289.570], ["M9", 281.990, 291.570], ["M9", 281.990, 293.570], ["M9", 344.089, 29.570], ["M9", 344.089, 31.570], ["M9", 344.089, 33.570], ["M9", 344.089, 35.570], ["M9", 344.089, 37.570], ["M9", 344.089, 39.570], ["M9", 344.089, 41.570], ["M9", 344.089, 43.570], ["M9", 338.240, 29.570], ["M9", 338.240, 31.570], ["M9", 338.240, 33.570], ["M9", 338.240, 35.570], ["M9", 338.240, 37.570], ["M9", 338.240, 39.570], ["M9", 338.240, 41.570], ["M9", 338.240, 43.570], ["M9", 331.990, 29.570], ["M9", 331.990, 31.570], ["M9", 331.990, 33.570], ["M9", 331.990, 35.570], ["M9", 331.990, 37.570], ["M9", 331.990, 39.570], ["M9", 331.990, 41.570], ["M9", 331.990, 43.570], ["M9", 344.089, 129.570], ["M9", 344.089, 131.570], ["M9", 344.089, 133.570], ["M9", 344.089, 135.570], ["M9", 344.089, 137.570], ["M9", 344.089, 139.570], ["M9", 344.089, 141.570], ["M9", 344.089, 143.570], ["M9", 338.240, 129.570], ["M9", 338.240, 131.570], ["M9", 338.240, 133.570], ["M9", 338.240, 135.570], ["M9", 338.240, 137.570], ["M9", 338.240, 139.570], ["M9", 338.240, 141.570], ["M9", 338.240, 143.570], ["M9", 331.990, 129.570], ["M9", 331.990, 131.570], ["M9", 331.990, 133.570], ["M9", 331.990, 135.570], ["M9", 331.990, 137.570], ["M9", 331.990, 139.570], ["M9", 331.990, 141.570], ["M9", 331.990, 143.570], ["M9", 344.089, 229.570], ["M9", 344.089, 231.570], ["M9", 344.089, 233.570], ["M9", 344.089, 235.570], ["M9", 344.089, 237.570], ["M9", 344.089, 239.570], ["M9", 344.089, 241.570], ["M9", 344.089, 243.570], ["M9", 338.240, 229.570], ["M9", 338.240, 231.570], ["M9", 338.240, 233.570], ["M9", 338.240, 235.570], ["M9", 338.240, 237.570], ["M9", 338.240, 239.570], ["M9", 338.240, 241.570], ["M9", 338.240, 243.570], ["M9", 331.990, 229.570], ["M9", 331.990, 231.570], ["M9", 331.990, 233.570], ["M9", 331.990, 235.570], ["M9", 331.990, 237.570], ["M9", 331.990, 239.570], ["M9", 331.990, 241.570], ["M9", 331.990, 243.570], ["M9", 344.089, 329.570], ["M9", 344.089, 331.570], ["M9", 344.089, 333.570], ["M9", 344.089, 335.570], ["M9", 344.089, 337.570], ["M9", 344.089, 339.570], ["M9", 344.089, 341.570], ["M9", 344.089, 343.570], ["M9", 338.240, 329.570], ["M9", 338.240, 331.570], ["M9", 338.240, 333.570], ["M9", 338.240, 335.570], ["M9", 338.240, 337.570], ["M9", 338.240, 339.570], ["M9", 338.240, 341.570], ["M9", 338.240, 343.570], ["M9", 331.990, 329.570], ["M9", 331.990, 331.570], ["M9", 331.990, 333.570], ["M9", 331.990, 335.570], ["M9", 331.990, 337.570], ["M9", 331.990, 339.570], ["M9", 331.990, 341.570], ["M9", 331.990, 343.570]]
VSS = [["M9", 41.365, 79.570], ["M9", 41.365, 81.570], ["M9", 41.365, 83.570], ["M9", 41.365, 85.570], ["M9", 41.365, 87.570], ["M9", 41.365, 89.570], ["M9", 41.365, 91.570], ["M9", 41.365, 93.570], ["M9", 35.115, 79.570], ["M9", 35.115, 81.570], ["M9", 35.115, 83.570], ["M9", 35.115, 85.570], ["M9", 35.115, 87.570], ["M9", 35.115, 89.570], ["M9", 35.115, 91.570], ["M9", 35.115, 93.570], ["M9", 29.267, 79.570], ["M9", 29.267, 81.570], ["M9", 29.267, 83.570], ["M9", 29.267, 85.570], ["M9", 29.267, 87.570], ["M9", 29.267, 89.570], ["M9", 29.267, 91.570], ["M9", 29.267, 93.570], ["M9", 41.365, 179.570], ["M9", 41.365, 181.570], ["M9", 41.365, 183.570], ["M9", 41.365, 185.570], ["M9", 41.365, 187.570], ["M9", 41.365, 189.570], ["M9", 41.365, 191.570], ["M9", 41.365, 193.570], ["M9", 35.115, 179.570], ["M9", 35.115, 181.570], ["M9", 35.115, 183.570], ["M9", 35.115, 185.570], ["M9", 35.115, 187.570], ["M9", 35.115, 189.570], ["M9", 35.115, 191.570], ["M9", 35.115, 193.570], ["M9", 29.267, 179.570], ["M9", 29.267, 181.570], ["M9", 29.267, 183.570], ["M9", 29.267, 185.570], ["M9", 29.267, 187.570], ["M9", 29.267, 189.570], ["M9", 29.267, 191.570], ["M9", 29.267, 193.570], ["M9", 41.365, 279.570], ["M9", 41.365, 281.570], ["M9", 41.365, 283.570], ["M9", 41.365, 285.570], ["M9", 41.365, 287.570], ["M9", 41.365, 289.570], ["M9", 41.365, 291.570], ["M9", 41.365, 293.570], ["M9", 35.115, 279.570], ["M9", 35.115, 281.570], ["M9", 35.115, 283.570], ["M9", 35.115, 285.570], ["M9", 35.115, 287.570], ["M9", 35.115, 289.570], ["M9", 35.115, 291.570], ["M9", 35.115, 293.570], ["M9", 29.267, 279.570], ["M9", 29.267, 281.570], ["M9", 29.267, 283.570], ["M9", 29.267, 285.570], ["M9", 29.267, 287.570], ["M9", 29.267, 289.570], ["M9", 29.267, 291.570], ["M9", 29.267, 293.570], ["M9", 91.365, 29.570], ["M9", 91.365, 31.570], ["M9", 91.365, 33.570], ["M9", 91.365, 35.570], ["M9", 91.365, 37.570], ["M9", 91.365, 39.570], ["M9", 91.365, 41.570], ["M9", 91.365, 43.570], ["M9", 85.115, 29.570], ["M9", 85.115, 31.570], ["M9", 85.115, 33.570], ["M9", 85.115, 35.570], ["M9", 85.115, 37.570], ["M9", 85.115, 39.570], ["M9", 85.115, 41.570], ["M9", 85.115, 43.570], ["M9", 79.267, 29.570], ["M9", 79.267, 31.570], ["M9", 79.267, 33.570], ["M9", 79.267, 35.570], ["M9", 79.267, 37.570], ["M9", 79.267, 39.570], ["M9", 79.267, 41.570], ["M9", 79.267, 43.570], ["M9", 91.365, 129.570], ["M9", 91.365, 131.570], ["M9", 91.365, 133.570], ["M9", 91.365, 135.570], ["M9", 91.365, 137.570], ["M9", 91.365, 139.570], ["M9", 91.365, 141.570], ["M9", 91.365, 143.570], ["M9", 85.115, 129.570], ["M9", 85.115, 131.570], ["M9", 85.115, 133.570], ["M9", 85.115, 135.570], ["M9", 85.115, 137.570], ["M9", 85.115, 139.570], ["M9", 85.115, 141.570], ["M9", 85.115, 143.570], ["M9", 79.267, 129.570], ["M9", 79.267, 131.570], ["M9", 79.267, 133.570], ["M9", 79.267, 135.570], ["M9", 79.267, 137.570], ["M9", 79.267, 139.570], ["M9", 79.267, 141.570], ["M9", 79.267, 143.570], ["M9", 91.365, 229.570], ["M9", 91.365, 231.570], ["M9", 91.365, 233.570], ["M9", 91.365, 235.570], ["M9", 91.365, 237.570], ["M9", 91.365, 239.570], ["M9", 91.365, 241.570], ["M9", 91.365, 243.570], ["M9", 85.115, 229.570], ["M9", 85.115, 231.570], ["M9", 85.115, 233.570], ["M9", 85.115, 235.570], ["M9", 85.115, 237.570], ["M9", 85.115, 239.570], ["M9", 85.115, 241.570], ["M9", 85.115, 243.570], ["M9", 79.267, 229.570], ["M9", 79.267, 231.570], ["M9", 79.267, 233.570], ["M9", 79.267, 235.570], ["M9", 79.267, 237.570], ["M9", 79.267, 239.570], ["M9", 79.267, 241.570], ["M9", 79.267, 243.570], ["M9", 91.365, 329.570], ["M9", 91.365, 331.570], ["M9", 91.365, 333.570], ["M9", 91.365, 335.570], ["M9", 91.365, 337.570], ["M9", 91.365, 339.570], ["M9", 91.365, 341.570], ["M9", 91.365, 343.570], ["M9", 85.115, 329.570], ["M9", 85.115, 331.570], ["M9", 85.115, 333.570], ["M9", 85.115, 335.570], ["M9", 85.115, 337.570], ["M9", 85.115, 339.570], ["M9", 85.115, 341.570], ["M9", 85.115, 343.570], ["M9", 79.267, 329.570], ["M9", 79.267, 331.570], ["M9", 79.267, 333.570], ["M9", 79.267, 335.570], ["M9", 79.267, 337.570], ["M9", 79.267, 339.570], ["M9", 79.267, 341.570], ["M9", 79.267, 343.570], ["M9", 141.365, 79.570], ["M9", 141.365, 81.570], ["M9", 141.365, 83.570], ["M9", 141.365, 85.570], ["M9", 141.365, 87.570], ["M9", 141.365, 89.570], ["M9", 141.365, 91.570], ["M9", 141.365, 93.570], ["M9", 135.115, 79.570], ["M9", 135.115, 81.570], ["M9", 135.115, 83.570], ["M9", 135.115, 85.570], ["M9", 135.115, 87.570], ["M9", 135.115, 89.570], ["M9", 135.115, 91.570], ["M9", 135.115, 93.570], ["M9", 129.267, 79.570], ["M9", 129.267, 81.570], ["M9", 129.267, 83.570], ["M9", 129.267, 85.570], ["M9", 129.267, 87.570], ["M9", 129.267, 89.570], ["M9", 129.267, 91.570], ["M9", 129.267, 93.570], ["M9", 141.365, 179.570], ["M9", 141.365, 181.570], ["M9", 141.365, 183.570], ["M9", 141.365, 185.570], ["M9", 141.365, 187.570], ["M9", 141.365, 189.570], ["M9", 141.365, 191.570], ["M9", 141.365, 193.570], ["M9", 135.115, 179.570], ["M9", 135.115, 181.570], ["M9", 135.115, 183.570], ["M9", 135.115, 185.570], ["M9", 135.115, 187.570], ["M9", 135.115, 189.570], ["M9", 135.115, 191.570], ["M9", 135.115, 193.570], ["M9", 129.267, 179.570], ["M9", 129.267, 181.570], ["M9", 129.267, 183.570], ["M9", 129.267, 185.570], ["M9", 129.267, 187.570], ["M9", 129.267, 189.570], ["M9", 129.267, 191.570], ["M9", 129.267, 193.570], ["M9", 141.365, 279.570], ["M9", 141.365, 281.570], ["M9", 141.365, 283.570], ["M9", 141.365, 285.570], ["M9", 141.365, 287.570], ["M9", 141.365, 289.570], ["M9", 141.365, 291.570], ["M9", 141.365, 293.570], ["M9", 135.115, 279.570], ["M9", 135.115, 281.570], ["M9", 135.115, 283.570], ["M9", 135.115, 285.570], ["M9", 135.115, 287.570], ["M9", 135.115, 289.570], ["M9", 135.115, 291.570], ["M9", 135.115, 293.570], ["M9", 129.267, 279.570], ["M9", 129.267, 281.570], ["M9", 129.267, 283.570], ["M9", 129.267, 285.570], ["M9", 129.267, 287.570], ["M9", 129.267, 289.570], ["M9", 129.267, 291.570], ["M9", 129.267, 293.570], ["M9", 191.365, 29.570], ["M9", 191.365, 31.570], ["M9", 191.365, 33.570], ["M9", 191.365, 35.570], ["M9", 191.365, 37.570], ["M9", 191.365, 39.570], ["M9", 191.365, 41.570], ["M9", 191.365, 43.570], ["M9", 185.115, 29.570], ["M9", 185.115, 31.570], ["M9", 185.115, 33.570], ["M9", 185.115, 35.570], ["M9", 185.115, 37.570], ["M9", 185.115, 39.570], ["M9", 185.115, 41.570], ["M9", 185.115, 43.570], ["M9", 179.267, 29.570], ["M9", 179.267, 31.570], ["M9", 179.267, 33.570], ["M9", 179.267, 35.570], ["M9", 179.267, 37.570], ["M9", 179.267, 39.570], ["M9", 179.267, 41.570], ["M9", 179.267, 43.570], ["M9", 191.365, 129.570], ["M9", 191.365, 131.570], ["M9", 191.365, 133.570], ["M9", 191.365, 135.570], ["M9", 191.365, 137.570], ["M9", 191.365, 139.570], ["M9", 191.365, 141.570], ["M9", 191.365, 143.570], ["M9", 185.115, 129.570], ["M9", 185.115, 131.570], ["M9", 185.115, 133.570], ["M9", 185.115, 135.570], ["M9", 185.115, 137.570], ["M9", 185.115, 139.570], ["M9", 185.115, 141.570], ["M9", 185.115, 143.570], ["M9", 179.267, 129.570], ["M9", 179.267, 131.570], ["M9", 179.267, 133.570], ["M9", 179.267, 135.570], ["M9", 179.267, 137.570], ["M9", 179.267, 139.570], ["M9", 179.267, 141.570], ["M9", 179.267, 143.570], ["M9", 191.365, 229.570], ["M9", 191.365, 231.570], ["M9", 191.365, 233.570], ["M9", 191.365, 235.570], ["M9", 191.365, 237.570], ["M9", 191.365, 239.570], ["M9", 191.365, 241.570], ["M9", 191.365, 243.570], ["M9", 185.115, 229.570], ["M9", 185.115, 231.570], ["M9", 185.115, 233.570], ["M9", 185.115, 235.570], ["M9", 185.115, 237.570], ["M9", 185.115, 239.570], ["M9", 185.115, 241.570], ["M9", 185.115, 243.570], ["M9", 179.267, 229.570], ["M9", 179.267, 231.570], ["M9", 179.267, 233.570], ["M9", 179.267, 235.570], ["M9", 179.267, 237.570], ["M9", 179.267, 239.570], ["M9", 179.267, 241.570], ["M9", 179.267, 243.570], ["M9", 191.365, 329.570], ["M9", 191.365, 331.570], ["M9", 191.365, 333.570], ["M9", 191.365, 335.570], ["M9", 191.365, 337.570], ["M9", 191.365, 339.570], ["M9", 191.365, 341.570], ["M9", 191.365, 343.570], ["M9", 185.115, 329.570], ["M9", 185.115, 331.570], ["M9", 185.115, 333.570], ["M9", 185.115, 335.570], ["M9", 185.115, 337.570], ["M9", 185.115, 339.570], ["M9", 185.115, 341.570], ["M9", 185.115, 343.570], ["M9", 179.267, 329.570], ["M9", 179.267, 331.570], ["M9", 179.267, 333.570], ["M9", 179.267, 335.570], ["M9", 179.267, 337.570], ["M9", 179.267, 339.570], ["M9", 179.267, 341.570], ["M9", 179.267, 343.570], ["M9", 241.365, 79.570], ["M9", 241.365, 81.570], ["M9", 241.365, 83.570], ["M9", 241.365, 85.570], ["M9", 241.365, 87.570], ["M9", 241.365, 89.570], ["M9", 241.365, 91.570], ["M9", 241.365, 93.570], ["M9", 235.115, 79.570], ["M9", 235.115, 81.570], ["M9", 235.115, 83.570], ["M9", 235.115, 85.570], ["M9", 235.115, 87.570], ["M9", 235.115, 89.570], ["M9", 235.115, 91.570], ["M9", 235.115, 93.570], ["M9", 229.267, 79.570], ["M9", 229.267, 81.570], ["M9", 229.267, 83.570], ["M9", 229.267, 85.570], ["M9", 229.267, 87.570], ["M9", 229.267, 89.570], ["M9", 229.267, 91.570], ["M9", 229.267, 93.570], ["M9", 241.365, 179.570], ["M9", 241.365, 181.570], ["M9", 241.365, 183.570], ["M9", 241.365, 185.570], ["M9", 241.365, 187.570], ["M9", 241.365, 189.570], ["M9", 241.365, 191.570], ["M9", 241.365, 193.570], ["M9", 235.115, 179.570], ["M9", 235.115, 181.570], ["M9", 235.115, 183.570], ["M9", 235.115, 185.570], ["M9", 235.115, 187.570], ["M9", 235.115, 189.570], ["M9", 235.115, 191.570], ["M9", 235.115, 193.570], ["M9", 229.267, 179.570], ["M9", 229.267, 181.570], ["M9", 229.267, 183.570], ["M9", 229.267, 185.570], ["M9", 229.267, 187.570], ["M9", 229.267, 189.570], ["M9", 229.267, 191.570], ["M9", 229.267, 193.570], ["M9", 241.365, 279.570], ["M9", 241.365, 281.570], ["M9", 241.365, 283.570], ["M9", 241.365, 285.570], ["M9", 241.365, 287.570], ["M9", 241.365, 289.570], ["M9", 241.365, 291.570], ["M9", 241.365, 293.570], ["M9", 235.115, 279.570], ["M9", 235.115, 281.570], ["M9", 235.115, 283.570], ["M9", 235.115, 285.570], ["M9", 235.115, 287.570], ["M9", 235.115, 289.570], ["M9", 235.115, 291.570], ["M9", 235.115, 293.570], ["M9", 229.267, 279.570], ["M9", 229.267, 281.570], ["M9", 229.267, 283.570], ["M9", 229.267, 285.570], ["M9", 229.267, 287.570], ["M9", 229.267, 289.570], ["M9", 229.267, 291.570], ["M9", 229.267, 293.570], ["M9", 291.365, 29.570], ["M9", 291.365, 31.570], ["M9", 291.365, 33.570], ["M9", 291.365, 35.570], ["M9", 291.365, 37.570], ["M9", 291.365, 39.570], ["M9", 291.365, 41.570], ["M9", 291.365, 43.570], ["M9", 285.115, 29.570], ["M9", 285.115, 31.570], ["M9", 285.115, 33.570], ["M9", 285.115, 35.570], ["M9", 285.115, 37.570], ["M9", 285.115, 39.570], ["M9", 285.115, 41.570], ["M9", 285.115, 43.570], ["M9", 279.267, 29.570], ["M9", 279.267, 31.570], ["M9", 279.267, 33.570], ["M9", 279.267, 35.570], ["M9", 279.267, 37.570], ["M9", 279.267, 39.570], ["M9", 279.267, 41.570], ["M9", 279.267, 43.570], ["M9", 291.365, 129.570], ["M9", 291.365, 131.570], ["M9", 291.365, 133.570], ["M9", 291.365, 135.570], ["M9", 291.365, 137.570], ["M9", 291.365, 139.570], ["M9", 291.365, 141.570], ["M9", 291.365, 143.570], ["M9", 285.115, 129.570], ["M9", 285.115, 131.570], ["M9", 285.115, 133.570], ["M9", 285.115, 135.570], ["M9", 285.115, 137.570], ["M9", 285.115, 139.570], ["M9", 285.115, 141.570], ["M9", 285.115, 143.570], ["M9", 279.267, 129.570], ["M9", 279.267, 131.570], ["M9", 279.267, 133.570], ["M9", 279.267, 135.570], ["M9", 279.267, 137.570], ["M9", 279.267, 139.570], ["M9", 279.267, 141.570], ["M9", 279.267, 143.570], ["M9", 291.365, 229.570], ["M9", 291.365, 231.570], ["M9", 291.365, 233.570], ["M9", 291.365, 235.570], ["M9", 291.365, 237.570], ["M9", 291.365, 239.570], ["M9", 291.365, 241.570], ["M9", 291.365, 243.570], ["M9", 285.115, 229.570], ["M9", 285.115, 231.570], ["M9", 285.115, 233.570], ["M9", 285.115, 235.570], ["M9", 285.115, 237.570], ["M9", 285.115, 239.570], ["M9", 285.115, 241.570], ["M9", 285.115, 243.570], ["M9", 279.267, 229.570], ["M9", 279.267, 231.570], ["M9", 279.267, 233.570], ["M9", 279.267, 235.570], ["M9", 279.267, 237.570], ["M9", 279.267, 239.570], ["M9", 279.267, 241.570], ["M9", 279.267, 243.570], ["M9", 291.365, 329.570], ["M9", 291.365, 331.570], ["M9", 291.365, 333.570], ["M9", 291.365, 335.570], ["M9", 291.365, 337.570], ["M9", 291.365, 339.570], ["M9", 291.365, 341.570], ["M9", 291.365, 343.570], ["M9", 285.115, 329.570], ["M9", 285.115, 331.570], ["M9", 285.115, 333.570], ["M9", 285.115, 335.570], ["M9", 285.115, 337.570], ["M9", 285.115, 339.570], ["M9", 285.115, 341.570], ["M9", 285.115, 343.570], ["M9", 279.267, 329.570], ["M9", 279.267, 331.570], ["M9", 279.267, 333.570], ["M9", 279.267, 335.570], ["M9", 279.267, 337.570], ["M9", 279.267, 339.570], ["M9", 279.267, 341.570], ["M9", 279.267, 343.570], ["M9", 341.365, 79.570], ["M9", 341.365, 81.570], ["M9", 341.365, 83.570], ["M9", 341.365, 85.570], ["M9", 341.365, 87.570], ["M9", 341.365, 89.570], ["M9", 341.365, 91.570], ["M9", 341.365, 93.570], ["M9", 335.115, 79.570], ["M9", 335.115, 81.570], ["M9", 335.115, 83.570], ["M9", 335.115, 85.570], ["M9", 335.115, 87.570], ["M9", 335.115, 89.570], ["M9", 335.115, 91.570], ["M9", 335.115, 93.570], ["M9", 329.267, 79.570], ["M9", 329.267, 81.570], ["M9", 329.267, 83.570], ["M9", 329.267, 85.570], ["M9", 329.267, 87.570], ["M9", 329.267, 89.570], ["M9", 329.267, 91.570], ["M9", 329.267, 93.570], ["M9", 341.365, 179.570], ["M9", 341.365, 181.570], ["M9", 341.365, 183.570], ["M9", 341.365, 185.570], ["M9", 341.365, 187.570], ["M9", 341.365, 189.570], ["M9", 341.365, 191.570], ["M9", 341.365, 193.570], ["M9", 335.115, 179.570], ["M9", 335.115, 181.570], ["M9", 335.115, 183.570], ["M9", 335.115, 185.570], ["M9", 335.115, 187.570], ["M9", 335.115, 189.570], ["M9", 335.115, 191.570], ["M9", 335.115, 193.570], ["M9", 329.267, 179.570], ["M9", 329.267, 181.570], ["M9", 329.267, 183.570], ["M9", 329.267, 185.570], ["M9", 329.267, 187.570], ["M9", 329.267, 189.570], ["M9", 329.267, 191.570], ["M9", 329.267, 193.570], ["M9", 341.365, 279.570], ["M9", 341.365, 281.570], ["M9", 341.365, 283.570], ["M9", 341.365, 285.570], ["M9", 341.365, 287.570], ["M9", 341.365, 289.570], ["M9", 341.365, 291.570], ["M9", 341.365, 293.570], ["M9", 335.115, 279.570], ["M9", 335.115, 281.570], ["M9", 335.115, 283.570], ["M9", 335.115, 285.570], ["M9", 335.115, 287.570], ["M9", 335.115, 289.570], ["M9", 335.115, 291.570], ["M9", 335.115, 293.570], ["M9", 329.267, 279.570], ["M9", 329.267, 281.570], ["M9", 329.267, 283.570], ["M9", 329.267, 285.570], ["M9", 329.267, 287.570], ["M9", 329.267, 289.570], ["M9", 329.267, 291.570], ["M9", 329.267, 293.570]]
