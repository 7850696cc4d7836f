# power.def: bump feed points, written by scripts/bump_sources.tcl (make bump-sources)
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 18.750, 18.750],
  ["M9", 18.750, 23.750],
  ["M9", 18.750, 28.750],
  ["M9", 18.750, 33.750],
  ["M9", 23.750, 18.750],
  ["M9", 23.750, 23.750],
  ["M9", 23.750, 28.750],
  ["M9", 23.750, 33.750],
  ["M9", 28.750, 18.750],
  ["M9", 28.750, 23.750],
  ["M9", 28.750, 28.750],
  ["M9", 28.750, 33.750],
  ["M9", 33.750, 18.750],
  ["M9", 33.750, 23.750],
  ["M9", 33.750, 28.750],
  ["M9", 33.750, 33.750],
  ["M9", 18.750, 118.750],
  ["M9", 18.750, 123.750],
  ["M9", 18.750, 128.750],
  ["M9", 18.750, 133.750],
  ["M9", 23.750, 118.750],
  ["M9", 23.750, 123.750],
  ["M9", 23.750, 128.750],
  ["M9", 23.750, 133.750],
  ["M9", 28.750, 118.750],
  ["M9", 28.750, 123.750],
  ["M9", 28.750, 128.750],
  ["M9", 28.750, 133.750],
  ["M9", 33.750, 118.750],
  ["M9", 33.750, 123.750],
  ["M9", 33.750, 128.750],
  ["M9", 33.750, 133.750],
  ["M9", 18.750, 218.750],
  ["M9", 18.750, 223.750],
  ["M9", 18.750, 228.750],
  ["M9", 18.750, 233.750],
  ["M9", 23.750, 218.750],
  ["M9", 23.750, 223.750],
  ["M9", 23.750, 228.750],
  ["M9", 23.750, 233.750],
  ["M9", 28.750, 218.750],
  ["M9", 28.750, 223.750],
  ["M9", 28.750, 228.750],
  ["M9", 28.750, 233.750],
  ["M9", 33.750, 218.750],
  ["M9", 33.750, 223.750],
  ["M9", 33.750, 228.750],
  ["M9", 33.750, 233.750],
  ["M9", 68.750, 68.750],
  ["M9", 68.750, 73.750],
  ["M9", 68.750, 78.750],
  ["M9", 68.750, 83.750],
  ["M9", 73.750, 68.750],
  ["M9", 73.750, 73.750],
  ["M9", 73.750, 78.750],
  ["M9", 73.750, 83.750],
  ["M9", 78.750, 68.750],
  ["M9", 78.750, 73.750],
  ["M9", 78.750, 78.750],
  ["M9", 78.750, 83.750],
  ["M9", 83.750, 68.750],
  ["M9", 83.750, 73.750],
  ["M9", 83.750, 78.750],
  ["M9", 83.750, 83.750],
  ["M9", 68.750, 168.750],
  ["M9", 68.750, 173.750],
  ["M9", 68.750, 178.750],
  ["M9", 68.750, 183.750],
  ["M9", 73.750, 168.750],
  ["M9", 73.750, 173.750],
  ["M9", 73.750, 178.750],
  ["M9", 73.750, 183.750],
  ["M9", 78.750, 168.750],
  ["M9", 78.750, 173.750],
  ["M9", 78.750, 178.750],
  ["M9", 78.750, 183.750],
  ["M9", 83.750, 168.750],
  ["M9", 83.750, 173.750],
  ["M9", 83.750, 178.750],
  ["M9", 83.750, 183.750],
  ["M9", 118.750, 18.750],
  ["M9", 118.750, 23.750],
  ["M9", 118.750, 28.750],
  ["M9", 118.750, 33.750],
  ["M9", 123.750, 18.750],
  ["M9", 123.750, 23.750],
  ["M9", 123.750, 28.750],
  ["M9", 123.750, 33.750],
  ["M9", 128.750, 18.750],
  ["M9", 128.750, 23.750],
  ["M9", 128.750, 28.750],
  ["M9", 128.750, 33.750],
  ["M9", 133.750, 18.750],
  ["M9", 133.750, 23.750],
  ["M9", 133.750, 28.750],
  ["M9", 133.750, 33.750],
  ["M9", 118.750, 118.750],
  ["M9", 118.750, 123.750],
  ["M9", 118.750, 128.750],
  ["M9", 118.750, 133.750],
  ["M9", 123.750, 118.750],
  ["M9", 123.750, 123.750],
  ["M9", 123.750, 128.750],
  ["M9", 123.750, 133.750],
  ["M9", 128.750, 118.750],
  ["M9", 128.750, 123.750],
  ["M9", 128.750, 128.750],
  ["M9", 128.750, 133.750],
  ["M9", 133.750, 118.750],
  ["M9", 133.750, 123.750],
  ["M9", 133.750, 128.750],
  ["M9", 133.750, 133.750],
  ["M9", 118.750, 218.750],
  ["M9", 118.750, 223.750],
  ["M9", 118.750, 228.750],
  ["M9", 118.750, 233.750],
  ["M9", 123.750, 218.750],
  ["M9", 123.750, 223.750],
  ["M9", 123.750, 228.750],
  ["M9", 123.750, 233.750],
  ["M9", 128.750, 218.750],
  ["M9", 128.750, 223.750],
  ["M9", 128.750, 228.750],
  ["M9", 128.750, 233.750],
  ["M9", 133.750, 218.750],
  ["M9", 133.750, 223.750],
  ["M9", 133.750, 228.750],
  ["M9", 133.750, 233.750],
  ["M9", 168.750, 68.750],
  ["M9", 168.750, 73.750],
  ["M9", 168.750, 78.750],
  ["M9", 168.750, 83.750],
  ["M9", 173.750, 68.750],
  ["M9", 173.750, 73.750],
  ["M9", 173.750, 78.750],
  ["M9", 173.750, 83.750],
  ["M9", 178.750, 68.750],
  ["M9", 178.750, 73.750],
  ["M9", 178.750, 78.750],
  ["M9", 178.750, 83.750],
  ["M9", 183.750, 68.750],
  ["M9", 183.750, 73.750],
  ["M9", 183.750, 78.750],
  ["M9", 183.750, 83.750],
  ["M9", 168.750, 168.750],
  ["M9", 168.750, 173.750],
  ["M9", 168.750, 178.750],
  ["M9", 168.750, 183.750],
  ["M9", 173.750, 168.750],
  ["M9", 173.750, 173.750],
  ["M9", 173.750, 178.750],
  ["M9", 173.750, 183.750],
  ["M9", 178.750, 168.750],
  ["M9", 178.750, 173.750],
  ["M9", 178.750, 178.750],
  ["M9", 178.750, 183.750],
  ["M9", 183.750, 168.750],
  ["M9", 183.750, 173.750],
  ["M9", 183.750, 178.750],
  ["M9", 183.750, 183.750],
  ["M9", 218.750, 18.750],
  ["M9", 218.750, 23.750],
  ["M9", 218.750, 28.750],
  ["M9", 218.750, 33.750],
  ["M9", 223.750, 18.750],
  ["M9", 223.750, 23.750],
  ["M9", 223.750, 28.750],
  ["M9", 223.750, 33.750],
  ["M9", 228.750, 18.750],
  ["M9", 228.750, 23.750],
  ["M9", 228.750, 28.750],
  ["M9", 228.750, 33.750],
  ["M9", 233.750, 18.750],
  ["M9", 233.750, 23.750],
  ["M9", 233.750, 28.750],
  ["M9", 233.750, 33.750],
  ["M9", 218.750, 118.750],
  ["M9", 218.750, 123.750],
  ["M9", 218.750, 128.750],
  ["M9", 218.750, 133.750],
  ["M9", 223.750, 118.750],
  ["M9", 223.750, 123.750],
  ["M9", 223.750, 128.750],
  ["M9", 223.750, 133.750],
  ["M9", 228.750, 118.750],
  ["M9", 228.750, 123.750],
  ["M9", 228.750, 128.750],
  ["M9", 228.750, 133.750],
  ["M9", 233.750, 118.750],
  ["M9", 233.750, 123.750],
  ["M9", 233.750, 128.750],
  ["M9", 233.750, 133.750],
  ["M9", 218.750, 218.750],
  ["M9", 218.750, 223.750],
  ["M9", 218.750, 228.750],
  ["M9", 218.750, 233.750],
  ["M9", 223.750, 218.750],
  ["M9", 223.750, 223.750],
  ["M9", 223.750, 228.750],
  ["M9", 223.750, 233.750],
  ["M9", 228.750, 218.750],
  ["M9", 228.750, 223.750],
  ["M9", 228.750, 228.750],
  ["M9", 228.750, 233.750],
  ["M9", 233.750, 218.750],
  ["M9", 233.750, 223.750],
  ["M9", 233.750, 228.750],
  ["M9", 233.750, 233.750],
  ["M9", 268.750, 68.750],
  ["M9", 268.750, 73.750],
  ["M9", 268.750, 78.750],
  ["M9", 268.750, 83.750],
  ["M9", 273.750, 68.750],
  ["M9", 273.750, 73.750],
  ["M9", 273.750, 78.750],
  ["M9", 273.750, 83.750],
  ["M9", 278.750, 68.750],
  ["M9", 278.750, 73.750],
  ["M9", 278.750, 78.750],
  ["M9", 278.750, 83.750],
  ["M9", 283.750, 68.750],
  ["M9", 283.750, 73.750],
  ["M9", 283.750, 78.750],
  ["M9", 283.750, 83.750],
  ["M9", 268.750, 168.750],
  ["M9", 268.750, 173.750],
  ["M9", 268.750, 178.750],
  ["M9", 268.750, 183.750],
  ["M9", 273.750, 168.750],
  ["M9", 273.750, 173.750],
  ["M9", 273.750, 178.750],
  ["M9", 273.750, 183.750],
  ["M9", 278.750, 168.750],
  ["M9", 278.750, 173.750],
  ["M9", 278.750, 178.750],
  ["M9", 278.750, 183.750],
  ["M9", 283.750, 168.750],
  ["M9", 283.750, 173.750],
  ["M9", 283.750, 178.750],
  ["M9", 283.750, 183.750],
  ["M9", 318.750, 18.750],
  ["M9", 318.750, 23.750],
  ["M9", 318.750, 28.750],
  ["M9", 318.750, 33.750],
  ["M9", 323.750, 18.750],
  ["M9", 323.750, 23.750],
  ["M9", 323.750, 28.750],
  ["M9", 323.750, 33.750],
  ["M9", 328.750, 18.750],
  ["M9", 328.750, 23.750],
  ["M9", 328.750, 28.750],
  ["M9", 328.750, 33.750],
  ["M9", 333.750, 18.750],
  ["M9", 333.750, 23.750],
  ["M9", 333.750, 28.750],
  ["M9", 333.750, 33.750],
  ["M9", 318.750, 118.750],
  ["M9", 318.750, 123.750],
  ["M9", 318.750, 128.750],
  ["M9", 318.750, 133.750],
  ["M9", 323.750, 118.750],
  ["M9", 323.750, 123.750],
  ["M9", 323.750, 128.750],
  ["M9", 323.750, 133.750],
  ["M9", 328.750, 118.750],
  ["M9", 328.750, 123.750],
  ["M9", 328.750, 128.750],
  ["M9", 328.750, 133.750],
  ["M9", 333.750, 118.750],
  ["M9", 333.750, 123.750],
  ["M9", 333.750, 128.750],
  ["M9", 333.750, 133.750],
  ["M9", 318.750, 218.750],
  ["M9", 318.750, 223.750],
  ["M9", 318.750, 228.750],
  ["M9", 318.750, 233.750],
  ["M9", 323.750, 218.750],
  ["M9", 323.750, 223.750],
  ["M9", 323.750, 228.750],
  ["M9", 323.750, 233.750],
  ["M9", 328.750, 218.750],
  ["M9", 328.750, 223.750],
  ["M9", 328.750, 228.750],
  ["M9", 328.750, 233.750],
  ["M9", 333.750, 218.750],
  ["M9", 333.750, 223.750],
  ["M9", 333.750, 228.750],
  ["M9", 333.750, 233.750],
  ["M9", 368.750, 68.750],
  ["M9", 368.750, 73.750],
  ["M9", 368.750, 78.750],
  ["M9", 368.750, 83.750],
  ["M9", 373.750, 68.750],
  ["M9", 373.750, 73.750],
  ["M9", 373.750, 78.750],
  ["M9", 373.750, 83.750],
  ["M9", 378.750, 68.750],
  ["M9", 378.750, 73.750],
  ["M9", 378.750, 78.750],
  ["M9", 378.750, 83.750],
  ["M9", 383.750, 68.750],
  ["M9", 383.750, 73.750],
  ["M9", 383.750, 78.750],
  ["M9", 383.750, 83.750],
  ["M9", 368.750, 168.750],
  ["M9", 368.750, 173.750],
  ["M9", 368.750, 178.750],
  ["M9", 368.750, 183.750],
  ["M9", 373.750, 168.750],
  ["M9", 373.750, 173.750],
  ["M9", 373.750, 178.750],
  ["M9", 373.750, 183.750],
  ["M9", 378.750, 168.750],
  ["M9", 378.750, 173.750],
  ["M9", 378.750, 178.750],
  ["M9", 378.750, 183.750],
  ["M9", 383.750, 168.750],
  ["M9", 383.750, 173.750],
  ["M9", 383.750, 178.750],
  ["M9", 383.750, 183.750],
  ["M9", 418.750, 18.750],
  ["M9", 418.750, 23.750],
  ["M9", 418.750, 28.750],
  ["M9", 418.750, 33.750],
  ["M9", 423.750, 18.750],
  ["M9", 423.750, 23.750],
  ["M9", 423.750, 28.750],
  ["M9", 423.750, 33.750],
  ["M9", 428.750, 18.750],
  ["M9", 428.750, 23.750],
  ["M9", 428.750, 28.750],
  ["M9", 428.750, 33.750],
  ["M9", 433.750, 18.750],
  ["M9", 433.750, 23.750],
  ["M9", 433.750, 28.750],
  ["M9", 433.750, 33.750],
  ["M9", 418.750, 118.750],
  ["M9", 418.750, 123.750],
  ["M9", 418.750, 128.750],
  ["M9", 418.750, 133.750],
  ["M9", 423.750, 118.750],
  ["M9", 423.750, 123.750],
  ["M9", 423.750, 128.750],
  ["M9", 423.750, 133.750],
  ["M9", 428.750, 118.750],
  ["M9", 428.750, 123.750],
  ["M9", 428.750, 128.750],
  ["M9", 428.750, 133.750],
  ["M9", 433.750, 118.750],
  ["M9", 433.750, 123.750],
  ["M9", 433.750, 128.750],
  ["M9", 433.750, 133.750],
  ["M9", 418.750, 218.750],
  ["M9", 418.750, 223.750],
  ["M9", 418.750, 228.750],
  ["M9", 418.750, 233.750],
  ["M9", 423.750, 218.750],
  ["M9", 423.750, 223.750],
  ["M9", 423.750, 228.750],
  ["M9", 423.750, 233.750],
  ["M9", 428.750, 218.750],
  ["M9", 428.750, 223.750],
  ["M9", 428.750, 228.750],
  ["M9", 428.750, 233.750],
  ["M9", 433.750, 218.750],
  ["M9", 433.750, 223.750],
  ["M9", 433.750, 228.750],
  ["M9", 433.750, 233.750],
]
sources.VSS = [
  ["M9", 16.250, 66.250],
  ["M9", 16.250, 71.250],
  ["M9", 16.250, 76.250],
  ["M9", 16.250, 81.250],
  ["M9", 21.250, 66.250],
  ["M9", 21.250, 71.250],
  ["M9", 21.250, 76.250],
  ["M9", 21.250, 81.250],
  ["M9", 26.250, 66.250],
  ["M9", 26.250, 71.250],
  ["M9", 26.250, 76.250],
  ["M9", 26.250, 81.250],
  ["M9", 31.250, 66.250],
  ["M9", 31.250, 71.250],
  ["M9", 31.250, 76.250],
  ["M9", 31.250, 81.250],
  ["M9", 16.250, 166.250],
  ["M9", 16.250, 171.250],
  ["M9", 16.250, 176.250],
  ["M9", 16.250, 181.250],
  ["M9", 21.250, 166.250],
  ["M9", 21.250, 171.250],
  ["M9", 21.250, 176.250],
  ["M9", 21.250, 181.250],
  ["M9", 26.250, 166.250],
  ["M9", 26.250, 171.250],
  ["M9", 26.250, 176.250],
  ["M9", 26.250, 181.250],
  ["M9", 31.250, 166.250],
  ["M9", 31.250, 171.250],
  ["M9", 31.250, 176.250],
  ["M9", 31.250, 181.250],
  ["M9", 66.250, 16.250],
  ["M9", 66.250, 21.250],
  ["M9", 66.250, 26.250],
  ["M9", 66.250, 31.250],
  ["M9", 71.250, 16.250],
  ["M9", 71.250, 21.250],
  ["M9", 71.250, 26.250],
  ["M9", 71.250, 31.250],
  ["M9", 76.250, 16.250],
  ["M9", 76.250, 21.250],
  ["M9", 76.250, 26.250],
  ["M9", 76.250, 31.250],
  ["M9", 81.250, 16.250],
  ["M9", 81.250, 21.250],
  ["M9", 81.250, 26.250],
  ["M9", 81.250, 31.250],
  ["M9", 66.250, 116.250],
  ["M9", 66.250, 121.250],
  ["M9", 66.250, 126.250],
  ["M9", 66.250, 131.250],
  ["M9", 71.250, 116.250],
  ["M9", 71.250, 121.250],
  ["M9", 71.250, 126.250],
  ["M9", 71.250, 131.250],
  ["M9", 76.250, 116.250],
  ["M9", 76.250, 121.250],
  ["M9", 76.250, 126.250],
  ["M9", 76.250, 131.250],
  ["M9", 81.250, 116.250],
  ["M9", 81.250, 121.250],
  ["M9", 81.250, 126.250],
  ["M9", 81.250, 131.250],
  ["M9", 66.250, 216.250],
  ["M9", 66.250, 221.250],
  ["M9", 66.250, 226.250],
  ["M9", 66.250, 231.250],
  ["M9", 71.250, 216.250],
  ["M9", 71.250, 221.250],
  ["M9", 71.250, 226.250],
  ["M9", 71.250, 231.250],
  ["M9", 76.250, 216.250],
  ["M9", 76.250, 221.250],
  ["M9", 76.250, 226.250],
  ["M9", 76.250, 231.250],
  ["M9", 81.250, 216.250],
  ["M9", 81.250, 221.250],
  ["M9", 81.250, 226.250],
  ["M9", 81.250, 231.250],
  ["M9", 116.250, 66.250],
  ["M9", 116.250, 71.250],
  ["M9", 116.250, 76.250],
  ["M9", 116.250, 81.250],
  ["M9", 121.250, 66.250],
  ["M9", 121.250, 71.250],
  ["M9", 121.250, 76.250],
  ["M9", 121.250, 81.250],
  ["M9", 126.250, 66.250],
  ["M9", 126.250, 71.250],
  ["M9", 126.250, 76.250],
  ["M9", 126.250, 81.250],
  ["M9", 131.250, 66.250],
  ["M9", 131.250, 71.250],
  ["M9", 131.250, 76.250],
  ["M9", 131.250, 81.250],
  ["M9", 116.250, 166.250],
  ["M9", 116.250, 171.250],
  ["M9", 116.250, 176.250],
  ["M9", 116.250, 181.250],
  ["M9", 121.250, 166.250],
  ["M9", 121.250, 171.250],
  ["M9", 121.250, 176.250],
  ["M9", 121.250, 181.250],
  ["M9", 126.250, 166.250],
  ["M9", 126.250, 171.250],
  ["M9", 126.250, 176.250],
  ["M9", 126.250, 181.250],
  ["M9", 131.250, 166.250],
  ["M9", 131.250, 171.250],
  ["M9", 131.250, 176.250],
  ["M9", 131.250, 181.250],
  ["M9", 166.250, 16.250],
  ["M9", 166.250, 21.250],
  ["M9", 166.250, 26.250],
  ["M9", 166.250, 31.250],
  ["M9", 171.250, 16.250],
  ["M9", 171.250, 21.250],
  ["M9", 171.250, 26.250],
  ["M9", 171.250, 31.250],
  ["M9", 176.250, 16.250],
  ["M9", 176.250, 21.250],
  ["M9", 176.250, 26.250],
  ["M9", 176.250, 31.250],
  ["M9", 181.250, 16.250],
  ["M9", 181.250, 21.250],
  ["M9", 181.250, 26.250],
  ["M9", 181.250, 31.250],
  ["M9", 166.250, 116.250],
  ["M9", 166.250, 121.250],
  ["M9", 166.250, 126.250],
  ["M9", 166.250, 131.250],
  ["M9", 171.250, 116.250],
  ["M9", 171.250, 121.250],
  ["M9", 171.250, 126.250],
  ["M9", 171.250, 131.250],
  ["M9", 176.250, 116.250],
  ["M9", 176.250, 121.250],
  ["M9", 176.250, 126.250],
  ["M9", 176.250, 131.250],
  ["M9", 181.250, 116.250],
  ["M9", 181.250, 121.250],
  ["M9", 181.250, 126.250],
  ["M9", 181.250, 131.250],
  ["M9", 166.250, 216.250],
  ["M9", 166.250, 221.250],
  ["M9", 166.250, 226.250],
  ["M9", 166.250, 231.250],
  ["M9", 171.250, 216.250],
  ["M9", 171.250, 221.250],
  ["M9", 171.250, 226.250],
  ["M9", 171.250, 231.250],
  ["M9", 176.250, 216.250],
  ["M9", 176.250, 221.250],
  ["M9", 176.250, 226.250],
  ["M9", 176.250, 231.250],
  ["M9", 181.250, 216.250],
  ["M9", 181.250, 221.250],
  ["M9", 181.250, 226.250],
  ["M9", 181.250, 231.250],
  ["M9", 216.250, 66.250],
  ["M9", 216.250, 71.250],
  ["M9", 216.250, 76.250],
  ["M9", 216.250, 81.250],
  ["M9", 221.250, 66.250],
  ["M9", 221.250, 71.250],
  ["M9", 221.250, 76.250],
  ["M9", 221.250, 81.250],
  ["M9", 226.250, 66.250],
  ["M9", 226.250, 71.250],
  ["M9", 226.250, 76.250],
  ["M9", 226.250, 81.250],
  ["M9", 231.250, 66.250],
  ["M9", 231.250, 71.250],
  ["M9", 231.250, 76.250],
  ["M9", 231.250, 81.250],
  ["M9", 216.250, 166.250],
  ["M9", 216.250, 171.250],
  ["M9", 216.250, 176.250],
  ["M9", 216.250, 181.250],
  ["M9", 221.250, 166.250],
  ["M9", 221.250, 171.250],
  ["M9", 221.250, 176.250],
  ["M9", 221.250, 181.250],
  ["M9", 226.250, 166.250],
  ["M9", 226.250, 171.250],
  ["M9", 226.250, 176.250],
  ["M9", 226.250, 181.250],
  ["M9", 231.250, 166.250],
  ["M9", 231.250, 171.250],
  ["M9", 231.250, 176.250],
  ["M9", 231.250, 181.250],
  ["M9", 266.250, 16.250],
  ["M9", 266.250, 21.250],
  ["M9", 266.250, 26.250],
  ["M9", 266.250, 31.250],
  ["M9", 271.250, 16.250],
  ["M9", 271.250, 21.250],
  ["M9", 271.250, 26.250],
  ["M9", 271.250, 31.250],
  ["M9", 276.250, 16.250],
  ["M9", 276.250, 21.250],
  ["M9", 276.250, 26.250],
  ["M9", 276.250, 31.250],
  ["M9", 281.250, 16.250],
  ["M9", 281.250, 21.250],
  ["M9", 281.250, 26.250],
  ["M9", 281.250, 31.250],
  ["M9", 266.250, 116.250],
  ["M9", 266.250, 121.250],
  ["M9", 266.250, 126.250],
  ["M9", 266.250, 131.250],
  ["M9", 271.250, 116.250],
  ["M9", 271.250, 121.250],
  ["M9", 271.250, 126.250],
  ["M9", 271.250, 131.250],
  ["M9", 276.250, 116.250],
  ["M9", 276.250, 121.250],
  ["M9", 276.250, 126.250],
  ["M9", 276.250, 131.250],
  ["M9", 281.250, 116.250],
  ["M9", 281.250, 121.250],
  ["M9", 281.250, 126.250],
  ["M9", 281.250, 131.250],
  ["M9", 266.250, 216.250],
  ["M9", 266.250, 221.250],
  ["M9", 266.250, 226.250],
  ["M9", 266.250, 231.250],
  ["M9", 271.250, 216.250],
  ["M9", 271.250, 221.250],
  ["M9", 271.250, 226.250],
  ["M9", 271.250, 231.250],
  ["M9", 276.250, 216.250],
  ["M9", 276.250, 221.250],
  ["M9", 276.250, 226.250],
  ["M9", 276.250, 231.250],
  ["M9", 281.250, 216.250],
  ["M9", 281.250, 221.250],
  ["M9", 281.250, 226.250],
  ["M9", 281.250, 231.250],
  ["M9", 316.250, 66.250],
  ["M9", 316.250, 71.250],
  ["M9", 316.250, 76.250],
  ["M9", 316.250, 81.250],
  ["M9", 321.250, 66.250],
  ["M9", 321.250, 71.250],
  ["M9", 321.250, 76.250],
  ["M9", 321.250, 81.250],
  ["M9", 326.250, 66.250],
  ["M9", 326.250, 71.250],
  ["M9", 326.250, 76.250],
  ["M9", 326.250, 81.250],
  ["M9", 331.250, 66.250],
  ["M9", 331.250, 71.250],
  ["M9", 331.250, 76.250],
  ["M9", 331.250, 81.250],
  ["M9", 316.250, 166.250],
  ["M9", 316.250, 171.250],
  ["M9", 316.250, 176.250],
  ["M9", 316.250, 181.250],
  ["M9", 321.250, 166.250],
  ["M9", 321.250, 171.250],
  ["M9", 321.250, 176.250],
  ["M9", 321.250, 181.250],
  ["M9", 326.250, 166.250],
  ["M9", 326.250, 171.250],
  ["M9", 326.250, 176.250],
  ["M9", 326.250, 181.250],
  ["M9", 331.250, 166.250],
  ["M9", 331.250, 171.250],
  ["M9", 331.250, 176.250],
  ["M9", 331.250, 181.250],
  ["M9", 366.250, 16.250],
  ["M9", 366.250, 21.250],
  ["M9", 366.250, 26.250],
  ["M9", 366.250, 31.250],
  ["M9", 371.250, 16.250],
  ["M9", 371.250, 21.250],
  ["M9", 371.250, 26.250],
  ["M9", 371.250, 31.250],
  ["M9", 376.250, 16.250],
  ["M9", 376.250, 21.250],
  ["M9", 376.250, 26.250],
  ["M9", 376.250, 31.250],
  ["M9", 381.250, 16.250],
  ["M9", 381.250, 21.250],
  ["M9", 381.250, 26.250],
  ["M9", 381.250, 31.250],
  ["M9", 366.250, 116.250],
  ["M9", 366.250, 121.250],
  ["M9", 366.250, 126.250],
  ["M9", 366.250, 131.250],
  ["M9", 371.250, 116.250],
  ["M9", 371.250, 121.250],
  ["M9", 371.250, 126.250],
  ["M9", 371.250, 131.250],
  ["M9", 376.250, 116.250],
  ["M9", 376.250, 121.250],
  ["M9", 376.250, 126.250],
  ["M9", 376.250, 131.250],
  ["M9", 381.250, 116.250],
  ["M9", 381.250, 121.250],
  ["M9", 381.250, 126.250],
  ["M9", 381.250, 131.250],
  ["M9", 366.250, 216.250],
  ["M9", 366.250, 221.250],
  ["M9", 366.250, 226.250],
  ["M9", 366.250, 231.250],
  ["M9", 371.250, 216.250],
  ["M9", 371.250, 221.250],
  ["M9", 371.250, 226.250],
  ["M9", 371.250, 231.250],
  ["M9", 376.250, 216.250],
  ["M9", 376.250, 221.250],
  ["M9", 376.250, 226.250],
  ["M9", 376.250, 231.250],
  ["M9", 381.250, 216.250],
  ["M9", 381.250, 221.250],
  ["M9", 381.250, 226.250],
  ["M9", 381.250, 231.250],
  ["M9", 416.250, 66.250],
  ["M9", 416.250, 71.250],
  ["M9", 416.250, 76.250],
  ["M9", 416.250, 81.250],
  ["M9", 421.250, 66.250],
  ["M9", 421.250, 71.250],
  ["M9", 421.250, 76.250],
  ["M9", 421.250, 81.250],
  ["M9", 426.250, 66.250],
  ["M9", 426.250, 71.250],
  ["M9", 426.250, 76.250],
  ["M9", 426.250, 81.250],
  ["M9", 431.250, 66.250],
  ["M9", 431.250, 71.250],
  ["M9", 431.250, 76.250],
  ["M9", 431.250, 81.250],
  ["M9", 416.250, 166.250],
  ["M9", 416.250, 171.250],
  ["M9", 416.250, 176.250],
  ["M9", 416.250, 181.250],
  ["M9", 421.250, 166.250],
  ["M9", 421.250, 171.250],
  ["M9", 421.250, 176.250],
  ["M9", 421.250, 181.250],
  ["M9", 426.250, 166.250],
  ["M9", 426.250, 171.250],
  ["M9", 426.250, 176.250],
  ["M9", 426.250, 181.250],
  ["M9", 431.250, 166.250],
  ["M9", 431.250, 171.250],
  ["M9", 431.250, 176.250],
  ["M9", 431.250, 181.250],
]
