# Top supply bumps: a 16 um pad every 50 um for each rail, VDD and VSS staggered,
# fed at points 4 um apart on the M9 straps under each pad

[power]
sources.VDD = [
    ["M9", 28.580, 19.000],
    ["M9", 18.580, 19.000],
    ["M9", 28.580, 23.000],
    ["M9", 18.580, 23.000],
    ["M9", 28.580, 27.000],
    ["M9", 18.580, 27.000],
    ["M9", 28.580, 31.000],
    ["M9", 18.580, 31.000],
    ["M9", 78.580, 19.000],
    ["M9", 68.580, 19.000],
    ["M9", 78.580, 23.000],
    ["M9", 68.580, 23.000],
    ["M9", 78.580, 27.000],
    ["M9", 68.580, 27.000],
    ["M9", 78.580, 31.000],
    ["M9", 68.580, 31.000],
    ["M9", 128.580, 19.000],
    ["M9", 118.580, 19.000],
    ["M9", 128.580, 23.000],
    ["M9", 118.580, 23.000],
    ["M9", 128.580, 27.000],
    ["M9", 118.580, 27.000],
    ["M9", 128.580, 31.000],
    ["M9", 118.580, 31.000],
    ["M9", 178.580, 19.000],
    ["M9", 168.580, 19.000],
    ["M9", 178.580, 23.000],
    ["M9", 168.580, 23.000],
    ["M9", 178.580, 27.000],
    ["M9", 168.580, 27.000],
    ["M9", 178.580, 31.000],
    ["M9", 168.580, 31.000],
    ["M9", 228.580, 19.000],
    ["M9", 218.580, 19.000],
    ["M9", 228.580, 23.000],
    ["M9", 218.580, 23.000],
    ["M9", 228.580, 27.000],
    ["M9", 218.580, 27.000],
    ["M9", 228.580, 31.000],
    ["M9", 218.580, 31.000],
    ["M9", 278.580, 19.000],
    ["M9", 268.580, 19.000],
    ["M9", 278.580, 23.000],
    ["M9", 268.580, 23.000],
    ["M9", 278.580, 27.000],
    ["M9", 268.580, 27.000],
    ["M9", 278.580, 31.000],
    ["M9", 268.580, 31.000],
    ["M9", 28.580, 69.000],
    ["M9", 18.580, 69.000],
    ["M9", 28.580, 73.000],
    ["M9", 18.580, 73.000],
    ["M9", 28.580, 77.000],
    ["M9", 18.580, 77.000],
    ["M9", 28.580, 81.000],
    ["M9", 18.580, 81.000],
    ["M9", 78.580, 69.000],
    ["M9", 68.580, 69.000],
    ["M9", 78.580, 73.000],
    ["M9", 68.580, 73.000],
    ["M9", 78.580, 77.000],
    ["M9", 68.580, 77.000],
    ["M9", 78.580, 81.000],
    ["M9", 68.580, 81.000],
    ["M9", 128.580, 69.000],
    ["M9", 118.580, 69.000],
    ["M9", 128.580, 73.000],
    ["M9", 118.580, 73.000],
    ["M9", 128.580, 77.000],
    ["M9", 118.580, 77.000],
    ["M9", 128.580, 81.000],
    ["M9", 118.580, 81.000],
    ["M9", 178.580, 69.000],
    ["M9", 168.580, 69.000],
    ["M9", 178.580, 73.000],
    ["M9", 168.580, 73.000],
    ["M9", 178.580, 77.000],
    ["M9", 168.580, 77.000],
    ["M9", 178.580, 81.000],
    ["M9", 168.580, 81.000],
    ["M9", 228.580, 69.000],
    ["M9", 218.580, 69.000],
    ["M9", 228.580, 73.000],
    ["M9", 218.580, 73.000],
    ["M9", 228.580, 77.000],
    ["M9", 218.580, 77.000],
    ["M9", 228.580, 81.000],
    ["M9", 218.580, 81.000],
    ["M9", 278.580, 69.000],
    ["M9", 268.580, 69.000],
    ["M9", 278.580, 73.000],
    ["M9", 268.580, 73.000],
    ["M9", 278.580, 77.000],
    ["M9", 268.580, 77.000],
    ["M9", 278.580, 81.000],
    ["M9", 268.580, 81.000],
    ["M9", 28.580, 119.000],
    ["M9", 18.580, 119.000],
    ["M9", 28.580, 123.000],
    ["M9", 18.580, 123.000],
    ["M9", 28.580, 127.000],
    ["M9", 18.580, 127.000],
    ["M9", 28.580, 131.000],
    ["M9", 18.580, 131.000],
    ["M9", 78.580, 119.000],
    ["M9", 68.580, 119.000],
    ["M9", 78.580, 123.000],
    ["M9", 68.580, 123.000],
    ["M9", 78.580, 127.000],
    ["M9", 68.580, 127.000],
    ["M9", 78.580, 131.000],
    ["M9", 68.580, 131.000],
    ["M9", 128.580, 119.000],
    ["M9", 118.580, 119.000],
    ["M9", 128.580, 123.000],
    ["M9", 118.580, 123.000],
    ["M9", 128.580, 127.000],
    ["M9", 118.580, 127.000],
    ["M9", 128.580, 131.000],
    ["M9", 118.580, 131.000],
    ["M9", 178.580, 119.000],
    ["M9", 168.580, 119.000],
    ["M9", 178.580, 123.000],
    ["M9", 168.580, 123.000],
    ["M9", 178.580, 127.000],
    ["M9", 168.580, 127.000],
    ["M9", 178.580, 131.000],
    ["M9", 168.580, 131.000],
    ["M9", 228.580, 119.000],
    ["M9", 218.580, 119.000],
    ["M9", 228.580, 123.000],
    ["M9", 218.580, 123.000],
    ["M9", 228.580, 127.000],
    ["M9", 218.580, 127.000],
    ["M9", 228.580, 131.000],
    ["M9", 218.580, 131.000],
    ["M9", 278.580, 119.000],
    ["M9", 268.580, 119.000],
    ["M9", 278.580, 123.000],
    ["M9", 268.580, 123.000],
    ["M9", 278.580, 127.000],
    ["M9", 268.580, 127.000],
    ["M9", 278.580, 131.000],
    ["M9", 268.580, 131.000],
    ["M9", 28.580, 169.000],
    ["M9", 18.580, 169.000],
    ["M9", 28.580, 173.000],
    ["M9", 18.580, 173.000],
    ["M9", 28.580, 177.000],
    ["M9", 18.580, 177.000],
    ["M9", 28.580, 181.000],
    ["M9", 18.580, 181.000],
    ["M9", 78.580, 169.000],
    ["M9", 68.580, 169.000],
    ["M9", 78.580, 173.000],
    ["M9", 68.580, 173.000],
    ["M9", 78.580, 177.000],
    ["M9", 68.580, 177.000],
    ["M9", 78.580, 181.000],
    ["M9", 68.580, 181.000],
    ["M9", 128.580, 169.000],
    ["M9", 118.580, 169.000],
    ["M9", 128.580, 173.000],
    ["M9", 118.580, 173.000],
    ["M9", 128.580, 177.000],
    ["M9", 118.580, 177.000],
    ["M9", 128.580, 181.000],
    ["M9", 118.580, 181.000],
    ["M9", 178.580, 169.000],
    ["M9", 168.580, 169.000],
    ["M9", 178.580, 173.000],
    ["M9", 168.580, 173.000],
    ["M9", 178.580, 177.000],
    ["M9", 168.580, 177.000],
    ["M9", 178.580, 181.000],
    ["M9", 168.580, 181.000],
    ["M9", 228.580, 169.000],
    ["M9", 218.580, 169.000],
    ["M9", 228.580, 173.000],
    ["M9", 218.580, 173.000],
    ["M9", 228.580, 177.000],
    ["M9", 218.580, 177.000],
    ["M9", 228.580, 181.000],
    ["M9", 218.580, 181.000],
    ["M9", 278.580, 169.000],
    ["M9", 268.580, 169.000],
    ["M9", 278.580, 173.000],
    ["M9", 268.580, 173.000],
    ["M9", 278.580, 177.000],
    ["M9", 268.580, 177.000],
    ["M9", 278.580, 181.000],
    ["M9", 268.580, 181.000],
    ["M9", 28.580, 219.000],
    ["M9", 18.580, 219.000],
    ["M9", 28.580, 223.000],
    ["M9", 18.580, 223.000],
    ["M9", 28.580, 227.000],
    ["M9", 18.580, 227.000],
    ["M9", 28.580, 231.000],
    ["M9", 18.580, 231.000],
    ["M9", 78.580, 219.000],
    ["M9", 68.580, 219.000],
    ["M9", 78.580, 223.000],
    ["M9", 68.580, 223.000],
    ["M9", 78.580, 227.000],
    ["M9", 68.580, 227.000],
    ["M9", 78.580, 231.000],
    ["M9", 68.580, 231.000],
    ["M9", 128.580, 219.000],
    ["M9", 118.580, 219.000],
    ["M9", 128.580, 223.000],
    ["M9", 118.580, 223.000],
    ["M9", 128.580, 227.000],
    ["M9", 118.580, 227.000],
    ["M9", 128.580, 231.000],
    ["M9", 118.580, 231.000],
    ["M9", 178.580, 219.000],
    ["M9", 168.580, 219.000],
    ["M9", 178.580, 223.000],
    ["M9", 168.580, 223.000],
    ["M9", 178.580, 227.000],
    ["M9", 168.580, 227.000],
    ["M9", 178.580, 231.000],
    ["M9", 168.580, 231.000],
    ["M9", 228.580, 219.000],
    ["M9", 218.580, 219.000],
    ["M9", 228.580, 223.000],
    ["M9", 218.580, 223.000],
    ["M9", 228.580, 227.000],
    ["M9", 218.580, 227.000],
    ["M9", 228.580, 231.000],
    ["M9", 218.580, 231.000],
    ["M9", 278.580, 219.000],
    ["M9", 268.580, 219.000],
    ["M9", 278.580, 223.000],
    ["M9", 268.580, 223.000],
    ["M9", 278.580, 227.000],
    ["M9", 268.580, 227.000],
    ["M9", 278.580, 231.000],
    ["M9", 268.580, 231.000],
    ["M9", 28.580, 269.000],
    ["M9", 18.580, 269.000],
    ["M9", 28.580, 273.000],
    ["M9", 18.580, 273.000],
    ["M9", 28.580, 277.000],
    ["M9", 18.580, 277.000],
    ["M9", 28.580, 281.000],
    ["M9", 18.580, 281.000],
    ["M9", 78.580, 269.000],
    ["M9", 68.580, 269.000],
    ["M9", 78.580, 273.000],
    ["M9", 68.580, 273.000],
    ["M9", 78.580, 277.000],
    ["M9", 68.580, 277.000],
    ["M9", 78.580, 281.000],
    ["M9", 68.580, 281.000],
    ["M9", 128.580, 269.000],
    ["M9", 118.580, 269.000],
    ["M9", 128.580, 273.000],
    ["M9", 118.580, 273.000],
    ["M9", 128.580, 277.000],
    ["M9", 118.580, 277.000],
    ["M9", 128.580, 281.000],
    ["M9", 118.580, 281.000],
    ["M9", 178.580, 269.000],
    ["M9", 168.580, 269.000],
    ["M9", 178.580, 273.000],
    ["M9", 168.580, 273.000],
    ["M9", 178.580, 277.000],
    ["M9", 168.580, 277.000],
    ["M9", 178.580, 281.000],
    ["M9", 168.580, 281.000],
    ["M9", 228.580, 269.000],
    ["M9", 218.580, 269.000],
    ["M9", 228.580, 273.000],
    ["M9", 218.580, 273.000],
    ["M9", 228.580, 277.000],
    ["M9", 218.580, 277.000],
    ["M9", 228.580, 281.000],
    ["M9", 218.580, 281.000],
    ["M9", 278.580, 269.000],
    ["M9", 268.580, 269.000],
    ["M9", 278.580, 273.000],
    ["M9", 268.580, 273.000],
    ["M9", 278.580, 277.000],
    ["M9", 268.580, 277.000],
    ["M9", 278.580, 281.000],
    ["M9", 268.580, 281.000],
    ["M9", 28.580, 319.000],
    ["M9", 18.580, 319.000],
    ["M9", 28.580, 323.000],
    ["M9", 18.580, 323.000],
    ["M9", 28.580, 327.000],
    ["M9", 18.580, 327.000],
    ["M9", 28.580, 331.000],
    ["M9", 18.580, 331.000],
    ["M9", 78.580, 319.000],
    ["M9", 68.580, 319.000],
    ["M9", 78.580, 323.000],
    ["M9", 68.580, 323.000],
    ["M9", 78.580, 327.000],
    ["M9", 68.580, 327.000],
    ["M9", 78.580, 331.000],
    ["M9", 68.580, 331.000],
    ["M9", 128.580, 319.000],
    ["M9", 118.580, 319.000],
    ["M9", 128.580, 323.000],
    ["M9", 118.580, 323.000],
    ["M9", 128.580, 327.000],
    ["M9", 118.580, 327.000],
    ["M9", 128.580, 331.000],
    ["M9", 118.580, 331.000],
    ["M9", 178.580, 319.000],
    ["M9", 168.580, 319.000],
    ["M9", 178.580, 323.000],
    ["M9", 168.580, 323.000],
    ["M9", 178.580, 327.000],
    ["M9", 168.580, 327.000],
    ["M9", 178.580, 331.000],
    ["M9", 168.580, 331.000],
    ["M9", 228.580, 319.000],
    ["M9", 218.580, 319.000],
    ["M9", 228.580, 323.000],
    ["M9", 218.580, 323.000],
    ["M9", 228.580, 327.000],
    ["M9", 218.580, 327.000],
    ["M9", 228.580, 331.000],
    ["M9", 218.580, 331.000],
    ["M9", 278.580, 319.000],
    ["M9", 268.580, 319.000],
    ["M9", 278.580, 323.000],
    ["M9", 268.580, 323.000],
    ["M9", 278.580, 327.000],
    ["M9", 268.580, 327.000],
    ["M9", 278.580, 331.000],
    ["M9", 268.580, 331.000],
    ["M9", 28.580, 369.000],
    ["M9", 18.580, 369.000],
    ["M9", 28.580, 373.000],
    ["M9", 18.580, 373.000],
    ["M9", 28.580, 377.000],
    ["M9", 18.580, 377.000],
    ["M9", 28.580, 381.000],
    ["M9", 18.580, 381.000],
    ["M9", 78.580, 369.000],
    ["M9", 68.580, 369.000],
    ["M9", 78.580, 373.000],
    ["M9", 68.580, 373.000],
    ["M9", 78.580, 377.000],
    ["M9", 68.580, 377.000],
    ["M9", 78.580, 381.000],
    ["M9", 68.580, 381.000],
    ["M9", 128.580, 369.000],
    ["M9", 118.580, 369.000],
    ["M9", 128.580, 373.000],
    ["M9", 118.580, 373.000],
    ["M9", 128.580, 377.000],
    ["M9", 118.580, 377.000],
    ["M9", 128.580, 381.000],
    ["M9", 118.580, 381.000],
    ["M9", 178.580, 369.000],
    ["M9", 168.580, 369.000],
    ["M9", 178.580, 373.000],
    ["M9", 168.580, 373.000],
    ["M9", 178.580, 377.000],
    ["M9", 168.580, 377.000],
    ["M9", 178.580, 381.000],
    ["M9", 168.580, 381.000],
    ["M9", 228.580, 369.000],
    ["M9", 218.580, 369.000],
    ["M9", 228.580, 373.000],
    ["M9", 218.580, 373.000],
    ["M9", 228.580, 377.000],
    ["M9", 218.580, 377.000],
    ["M9", 228.580, 381.000],
    ["M9", 218.580, 381.000],
    ["M9", 278.580, 369.000],
    ["M9", 268.580, 369.000],
    ["M9", 278.580, 373.000],
    ["M9", 268.580, 373.000],
    ["M9", 278.580, 377.000],
    ["M9", 268.580, 377.000],
    ["M9", 278.580, 381.000],
    ["M9", 268.580, 381.000],
    ["M9", 28.580, 419.000],
    ["M9", 18.580, 419.000],
    ["M9", 28.580, 423.000],
    ["M9", 18.580, 423.000],
    ["M9", 28.580, 427.000],
    ["M9", 18.580, 427.000],
    ["M9", 28.580, 431.000],
    ["M9", 18.580, 431.000],
    ["M9", 78.580, 419.000],
    ["M9", 68.580, 419.000],
    ["M9", 78.580, 423.000],
    ["M9", 68.580, 423.000],
    ["M9", 78.580, 427.000],
    ["M9", 68.580, 427.000],
    ["M9", 78.580, 431.000],
    ["M9", 68.580, 431.000],
    ["M9", 128.580, 419.000],
    ["M9", 118.580, 419.000],
    ["M9", 128.580, 423.000],
    ["M9", 118.580, 423.000],
    ["M9", 128.580, 427.000],
    ["M9", 118.580, 427.000],
    ["M9", 128.580, 431.000],
    ["M9", 118.580, 431.000],
    ["M9", 178.580, 419.000],
    ["M9", 168.580, 419.000],
    ["M9", 178.580, 423.000],
    ["M9", 168.580, 423.000],
    ["M9", 178.580, 427.000],
    ["M9", 168.580, 427.000],
    ["M9", 178.580, 431.000],
    ["M9", 168.580, 431.000],
    ["M9", 228.580, 419.000],
    ["M9", 218.580, 419.000],
    ["M9", 228.580, 423.000],
    ["M9", 218.580, 423.000],
    ["M9", 228.580, 427.000],
    ["M9", 218.580, 427.000],
    ["M9", 228.580, 431.000],
    ["M9", 218.580, 431.000],
    ["M9", 278.580, 419.000],
    ["M9", 268.580, 419.000],
    ["M9", 278.580, 423.000],
    ["M9", 268.580, 423.000],
    ["M9", 278.580, 427.000],
    ["M9", 268.580, 427.000],
    ["M9", 278.580, 431.000],
    ["M9", 268.580, 431.000],
    ["M9", 28.580, 469.000],
    ["M9", 18.580, 469.000],
    ["M9", 28.580, 473.000],
    ["M9", 18.580, 473.000],
    ["M9", 28.580, 477.000],
    ["M9", 18.580, 477.000],
    ["M9", 28.580, 481.000],
    ["M9", 18.580, 481.000],
    ["M9", 78.580, 469.000],
    ["M9", 68.580, 469.000],
    ["M9", 78.580, 473.000],
    ["M9", 68.580, 473.000],
    ["M9", 78.580, 477.000],
    ["M9", 68.580, 477.000],
    ["M9", 78.580, 481.000],
    ["M9", 68.580, 481.000],
    ["M9", 128.580, 469.000],
    ["M9", 118.580, 469.000],
    ["M9", 128.580, 473.000],
    ["M9", 118.580, 473.000],
    ["M9", 128.580, 477.000],
    ["M9", 118.580, 477.000],
    ["M9", 128.580, 481.000],
    ["M9", 118.580, 481.000],
    ["M9", 178.580, 469.000],
    ["M9", 168.580, 469.000],
    ["M9", 178.580, 473.000],
    ["M9", 168.580, 473.000],
    ["M9", 178.580, 477.000],
    ["M9", 168.580, 477.000],
    ["M9", 178.580, 481.000],
    ["M9", 168.580, 481.000],
    ["M9", 228.580, 469.000],
    ["M9", 218.580, 469.000],
    ["M9", 228.580, 473.000],
    ["M9", 218.580, 473.000],
    ["M9", 228.580, 477.000],
    ["M9", 218.580, 477.000],
    ["M9", 228.580, 481.000],
    ["M9", 218.580, 481.000],
    ["M9", 278.580, 469.000],
    ["M9", 268.580, 469.000],
    ["M9", 278.580, 473.000],
    ["M9", 268.580, 473.000],
    ["M9", 278.580, 477.000],
    ["M9", 268.580, 477.000],
    ["M9", 278.580, 481.000],
    ["M9", 268.580, 481.000],
    ["M9", 28.580, 519.000],
    ["M9", 18.580, 519.000],
    ["M9", 28.580, 523.000],
    ["M9", 18.580, 523.000],
    ["M9", 28.580, 527.000],
    ["M9", 18.580, 527.000],
    ["M9", 28.580, 531.000],
    ["M9", 18.580, 531.000],
    ["M9", 78.580, 519.000],
    ["M9", 68.580, 519.000],
    ["M9", 78.580, 523.000],
    ["M9", 68.580, 523.000],
    ["M9", 78.580, 527.000],
    ["M9", 68.580, 527.000],
    ["M9", 78.580, 531.000],
    ["M9", 68.580, 531.000],
    ["M9", 128.580, 519.000],
    ["M9", 118.580, 519.000],
    ["M9", 128.580, 523.000],
    ["M9", 118.580, 523.000],
    ["M9", 128.580, 527.000],
    ["M9", 118.580, 527.000],
    ["M9", 128.580, 531.000],
    ["M9", 118.580, 531.000],
    ["M9", 178.580, 519.000],
    ["M9", 168.580, 519.000],
    ["M9", 178.580, 523.000],
    ["M9", 168.580, 523.000],
    ["M9", 178.580, 527.000],
    ["M9", 168.580, 527.000],
    ["M9", 178.580, 531.000],
    ["M9", 168.580, 531.000],
    ["M9", 228.580, 519.000],
    ["M9", 218.580, 519.000],
    ["M9", 228.580, 523.000],
    ["M9", 218.580, 523.000],
    ["M9", 228.580, 527.000],
    ["M9", 218.580, 527.000],
    ["M9", 228.580, 531.000],
    ["M9", 218.580, 531.000],
    ["M9", 278.580, 519.000],
    ["M9", 268.580, 519.000],
    ["M9", 278.580, 523.000],
    ["M9", 268.580, 523.000],
    ["M9", 278.580, 527.000],
    ["M9", 268.580, 527.000],
    ["M9", 278.580, 531.000],
    ["M9", 268.580, 531.000],
    ["M9", 28.580, 569.000],
    ["M9", 18.580, 569.000],
    ["M9", 28.580, 573.000],
    ["M9", 18.580, 573.000],
    ["M9", 28.580, 577.000],
    ["M9", 18.580, 577.000],
    ["M9", 28.580, 581.000],
    ["M9", 18.580, 581.000],
    ["M9", 78.580, 569.000],
    ["M9", 68.580, 569.000],
    ["M9", 78.580, 573.000],
    ["M9", 68.580, 573.000],
    ["M9", 78.580, 577.000],
    ["M9", 68.580, 577.000],
    ["M9", 78.580, 581.000],
    ["M9", 68.580, 581.000],
    ["M9", 128.580, 569.000],
    ["M9", 118.580, 569.000],
    ["M9", 128.580, 573.000],
    ["M9", 118.580, 573.000],
    ["M9", 128.580, 577.000],
    ["M9", 118.580, 577.000],
    ["M9", 128.580, 581.000],
    ["M9", 118.580, 581.000],
    ["M9", 178.580, 569.000],
    ["M9", 168.580, 569.000],
    ["M9", 178.580, 573.000],
    ["M9", 168.580, 573.000],
    ["M9", 178.580, 577.000],
    ["M9", 168.580, 577.000],
    ["M9", 178.580, 581.000],
    ["M9", 168.580, 581.000],
    ["M9", 228.580, 569.000],
    ["M9", 218.580, 569.000],
    ["M9", 228.580, 573.000],
    ["M9", 218.580, 573.000],
    ["M9", 228.580, 577.000],
    ["M9", 218.580, 577.000],
    ["M9", 228.580, 581.000],
    ["M9", 218.580, 581.000],
    ["M9", 278.580, 569.000],
    ["M9", 268.580, 569.000],
    ["M9", 278.580, 573.000],
    ["M9", 268.580, 573.000],
    ["M9", 278.580, 577.000],
    ["M9", 268.580, 577.000],
    ["M9", 278.580, 581.000],
    ["M9", 268.580, 581.000],
    ["M9", 28.580, 619.000],
    ["M9", 18.580, 619.000],
    ["M9", 28.580, 623.000],
    ["M9", 18.580, 623.000],
    ["M9", 28.580, 627.000],
    ["M9", 18.580, 627.000],
    ["M9", 28.580, 631.000],
    ["M9", 18.580, 631.000],
    ["M9", 78.580, 619.000],
    ["M9", 68.580, 619.000],
    ["M9", 78.580, 623.000],
    ["M9", 68.580, 623.000],
    ["M9", 78.580, 627.000],
    ["M9", 68.580, 627.000],
    ["M9", 78.580, 631.000],
    ["M9", 68.580, 631.000],
    ["M9", 128.580, 619.000],
    ["M9", 118.580, 619.000],
    ["M9", 128.580, 623.000],
    ["M9", 118.580, 623.000],
    ["M9", 128.580, 627.000],
    ["M9", 118.580, 627.000],
    ["M9", 128.580, 631.000],
    ["M9", 118.580, 631.000],
    ["M9", 178.580, 619.000],
    ["M9", 168.580, 619.000],
    ["M9", 178.580, 623.000],
    ["M9", 168.580, 623.000],
    ["M9", 178.580, 627.000],
    ["M9", 168.580, 627.000],
    ["M9", 178.580, 631.000],
    ["M9", 168.580, 631.000],
    ["M9", 228.580, 619.000],
    ["M9", 218.580, 619.000],
    ["M9", 228.580, 623.000],
    ["M9", 218.580, 623.000],
    ["M9", 228.580, 627.000],
    ["M9", 218.580, 627.000],
    ["M9", 228.580, 631.000],
    ["M9", 218.580, 631.000],
    ["M9", 278.580, 619.000],
    ["M9", 268.580, 619.000],
    ["M9", 278.580, 623.000],
    ["M9", 268.580, 623.000],
    ["M9", 278.580, 627.000],
    ["M9", 268.580, 627.000],
    ["M9", 278.580, 631.000],
    ["M9", 268.580, 631.000],
    ["M9", 28.580, 669.000],
    ["M9", 18.580, 669.000],
    ["M9", 28.580, 673.000],
    ["M9", 18.580, 673.000],
    ["M9", 28.580, 677.000],
    ["M9", 18.580, 677.000],
    ["M9", 28.580, 681.000],
    ["M9", 18.580, 681.000],
    ["M9", 78.580, 669.000],
    ["M9", 68.580, 669.000],
    ["M9", 78.580, 673.000],
    ["M9", 68.580, 673.000],
    ["M9", 78.580, 677.000],
    ["M9", 68.580, 677.000],
    ["M9", 78.580, 681.000],
    ["M9", 68.580, 681.000],
    ["M9", 128.580, 669.000],
    ["M9", 118.580, 669.000],
    ["M9", 128.580, 673.000],
    ["M9", 118.580, 673.000],
    ["M9", 128.580, 677.000],
    ["M9", 118.580, 677.000],
    ["M9", 128.580, 681.000],
    ["M9", 118.580, 681.000],
    ["M9", 178.580, 669.000],
    ["M9", 168.580, 669.000],
    ["M9", 178.580, 673.000],
    ["M9", 168.580, 673.000],
    ["M9", 178.580, 677.000],
    ["M9", 168.580, 677.000],
    ["M9", 178.580, 681.000],
    ["M9", 168.580, 681.000],
    ["M9", 228.580, 669.000],
    ["M9", 218.580, 669.000],
    ["M9", 228.580, 673.000],
    ["M9", 218.580, 673.000],
    ["M9", 228.580, 677.000],
    ["M9", 218.580, 677.000],
    ["M9", 228.580, 681.000],
    ["M9", 218.580, 681.000],
    ["M9", 278.580, 669.000],
    ["M9", 268.580, 669.000],
    ["M9", 278.580, 673.000],
    ["M9", 268.580, 673.000],
    ["M9", 278.580, 677.000],
    ["M9", 268.580, 677.000],
    ["M9", 278.580, 681.000],
    ["M9", 268.580, 681.000],
    ["M9", 28.580, 719.000],
    ["M9", 18.580, 719.000],
    ["M9", 28.580, 723.000],
    ["M9", 18.580, 723.000],
    ["M9", 28.580, 727.000],
    ["M9", 18.580, 727.000],
    ["M9", 28.580, 731.000],
    ["M9", 18.580, 731.000],
    ["M9", 78.580, 719.000],
    ["M9", 68.580, 719.000],
    ["M9", 78.580, 723.000],
    ["M9", 68.580, 723.000],
    ["M9", 78.580, 727.000],
    ["M9", 68.580, 727.000],
    ["M9", 78.580, 731.000],
    ["M9", 68.580, 731.000],
    ["M9", 128.580, 719.000],
    ["M9", 118.580, 719.000],
    ["M9", 128.580, 723.000],
    ["M9", 118.580, 723.000],
    ["M9", 128.580, 727.000],
    ["M9", 118.580, 727.000],
    ["M9", 128.580, 731.000],
    ["M9", 118.580, 731.000],
    ["M9", 178.580, 719.000],
    ["M9", 168.580, 719.000],
    ["M9", 178.580, 723.000],
    ["M9", 168.580, 723.000],
    ["M9", 178.580, 727.000],
    ["M9", 168.580, 727.000],
    ["M9", 178.580, 731.000],
    ["M9", 168.580, 731.000],
    ["M9", 228.580, 719.000],
    ["M9", 218.580, 719.000],
    ["M9", 228.580, 723.000],
    ["M9", 218.580, 723.000],
    ["M9", 228.580, 727.000],
    ["M9", 218.580, 727.000],
    ["M9", 228.580, 731.000],
    ["M9", 218.580, 731.000],
    ["M9", 278.580, 719.000],
    ["M9", 268.580, 719.000],
    ["M9", 278.580, 723.000],
    ["M9", 268.580, 723.000],
    ["M9", 278.580, 727.000],
    ["M9", 268.580, 727.000],
    ["M9", 278.580, 731.000],
    ["M9", 268.580, 731.000],
    ["M9", 28.580, 769.000],
    ["M9", 18.580, 769.000],
    ["M9", 28.580, 773.000],
    ["M9", 18.580, 773.000],
    ["M9", 28.580, 777.000],
    ["M9", 18.580, 777.000],
    ["M9", 28.580, 781.000],
    ["M9", 18.580, 781.000],
    ["M9", 78.580, 769.000],
    ["M9", 68.580, 769.000],
    ["M9", 78.580, 773.000],
    ["M9", 68.580, 773.000],
    ["M9", 78.580, 777.000],
    ["M9", 68.580, 777.000],
    ["M9", 78.580, 781.000],
    ["M9", 68.580, 781.000],
    ["M9", 128.580, 769.000],
    ["M9", 118.580, 769.000],
    ["M9", 128.580, 773.000],
    ["M9", 118.580, 773.000],
    ["M9", 128.580, 777.000],
    ["M9", 118.580, 777.000],
    ["M9", 128.580, 781.000],
    ["M9", 118.580, 781.000],
    ["M9", 178.580, 769.000],
    ["M9", 168.580, 769.000],
    ["M9", 178.580, 773.000],
    ["M9", 168.580, 773.000],
    ["M9", 178.580, 777.000],
    ["M9", 168.580, 777.000],
    ["M9", 178.580, 781.000],
    ["M9", 168.580, 781.000],
    ["M9", 228.580, 769.000],
    ["M9", 218.580, 769.000],
    ["M9", 228.580, 773.000],
    ["M9", 218.580, 773.000],
    ["M9", 228.580, 777.000],
    ["M9", 218.580, 777.000],
    ["M9", 228.580, 781.000],
    ["M9", 218.580, 781.000],
    ["M9", 278.580, 769.000],
    ["M9", 268.580, 769.000],
    ["M9", 278.580, 773.000],
    ["M9", 268.580, 773.000],
    ["M9", 278.580, 777.000],
    ["M9", 268.580, 777.000],
    ["M9", 278.580, 781.000],
    ["M9", 268.580, 781.000],
    ["M9", 28.580, 819.000],
    ["M9", 18.580, 819.000],
    ["M9", 28.580, 823.000],
    ["M9", 18.580, 823.000],
    ["M9", 28.580, 827.000],
    ["M9", 18.580, 827.000],
    ["M9", 28.580, 831.000],
    ["M9", 18.580, 831.000],
    ["M9", 78.580, 819.000],
    ["M9", 68.580, 819.000],
    ["M9", 78.580, 823.000],
    ["M9", 68.580, 823.000],
    ["M9", 78.580, 827.000],
    ["M9", 68.580, 827.000],
    ["M9", 78.580, 831.000],
    ["M9", 68.580, 831.000],
    ["M9", 128.580, 819.000],
    ["M9", 118.580, 819.000],
    ["M9", 128.580, 823.000],
    ["M9", 118.580, 823.000],
    ["M9", 128.580, 827.000],
    ["M9", 118.580, 827.000],
    ["M9", 128.580, 831.000],
    ["M9", 118.580, 831.000],
    ["M9", 178.580, 819.000],
    ["M9", 168.580, 819.000],
    ["M9", 178.580, 823.000],
    ["M9", 168.580, 823.000],
    ["M9", 178.580, 827.000],
    ["M9", 168.580, 827.000],
    ["M9", 178.580, 831.000],
    ["M9", 168.580, 831.000],
    ["M9", 228.580, 819.000],
    ["M9", 218.580, 819.000],
    ["M9", 228.580, 823.000],
    ["M9", 218.580, 823.000],
    ["M9", 228.580, 827.000],
    ["M9", 218.580, 827.000],
    ["M9", 228.580, 831.000],
    ["M9", 218.580, 831.000],
    ["M9", 278.580, 819.000],
    ["M9", 268.580, 819.000],
    ["M9", 278.580, 823.000],
    ["M9", 268.580, 823.000],
    ["M9", 278.580, 827.000],
    ["M9", 268.580, 827.000],
    ["M9", 278.580, 831.000],
    ["M9", 268.580, 831.000],
]
sources.VSS = [
    ["M9", 53.580, 44.000],
    ["M9", 43.580, 44.000],
    ["M9", 53.580, 48.000],
    ["M9", 43.580, 48.000],
    ["M9", 53.580, 52.000],
    ["M9", 43.580, 52.000],
    ["M9", 53.580, 56.000],
    ["M9", 43.580, 56.000],
    ["M9", 103.580, 44.000],
    ["M9", 93.580, 44.000],
    ["M9", 103.580, 48.000],
    ["M9", 93.580, 48.000],
    ["M9", 103.580, 52.000],
    ["M9", 93.580, 52.000],
    ["M9", 103.580, 56.000],
    ["M9", 93.580, 56.000],
    ["M9", 153.580, 44.000],
    ["M9", 143.580, 44.000],
    ["M9", 153.580, 48.000],
    ["M9", 143.580, 48.000],
    ["M9", 153.580, 52.000],
    ["M9", 143.580, 52.000],
    ["M9", 153.580, 56.000],
    ["M9", 143.580, 56.000],
    ["M9", 203.580, 44.000],
    ["M9", 193.580, 44.000],
    ["M9", 203.580, 48.000],
    ["M9", 193.580, 48.000],
    ["M9", 203.580, 52.000],
    ["M9", 193.580, 52.000],
    ["M9", 203.580, 56.000],
    ["M9", 193.580, 56.000],
    ["M9", 253.580, 44.000],
    ["M9", 243.580, 44.000],
    ["M9", 253.580, 48.000],
    ["M9", 243.580, 48.000],
    ["M9", 253.580, 52.000],
    ["M9", 243.580, 52.000],
    ["M9", 253.580, 56.000],
    ["M9", 243.580, 56.000],
    ["M9", 53.580, 94.000],
    ["M9", 43.580, 94.000],
    ["M9", 53.580, 98.000],
    ["M9", 43.580, 98.000],
    ["M9", 53.580, 102.000],
    ["M9", 43.580, 102.000],
    ["M9", 53.580, 106.000],
    ["M9", 43.580, 106.000],
    ["M9", 103.580, 94.000],
    ["M9", 93.580, 94.000],
    ["M9", 103.580, 98.000],
    ["M9", 93.580, 98.000],
    ["M9", 103.580, 102.000],
    ["M9", 93.580, 102.000],
    ["M9", 103.580, 106.000],
    ["M9", 93.580, 106.000],
    ["M9", 153.580, 94.000],
    ["M9", 143.580, 94.000],
    ["M9", 153.580, 98.000],
    ["M9", 143.580, 98.000],
    ["M9", 153.580, 102.000],
    ["M9", 143.580, 102.000],
    ["M9", 153.580, 106.000],
    ["M9", 143.580, 106.000],
    ["M9", 203.580, 94.000],
    ["M9", 193.580, 94.000],
    ["M9", 203.580, 98.000],
    ["M9", 193.580, 98.000],
    ["M9", 203.580, 102.000],
    ["M9", 193.580, 102.000],
    ["M9", 203.580, 106.000],
    ["M9", 193.580, 106.000],
    ["M9", 253.580, 94.000],
    ["M9", 243.580, 94.000],
    ["M9", 253.580, 98.000],
    ["M9", 243.580, 98.000],
    ["M9", 253.580, 102.000],
    ["M9", 243.580, 102.000],
    ["M9", 253.580, 106.000],
    ["M9", 243.580, 106.000],
    ["M9", 53.580, 144.000],
    ["M9", 43.580, 144.000],
    ["M9", 53.580, 148.000],
    ["M9", 43.580, 148.000],
    ["M9", 53.580, 152.000],
    ["M9", 43.580, 152.000],
    ["M9", 53.580, 156.000],
    ["M9", 43.580, 156.000],
    ["M9", 103.580, 144.000],
    ["M9", 93.580, 144.000],
    ["M9", 103.580, 148.000],
    ["M9", 93.580, 148.000],
    ["M9", 103.580, 152.000],
    ["M9", 93.580, 152.000],
    ["M9", 103.580, 156.000],
    ["M9", 93.580, 156.000],
    ["M9", 153.580, 144.000],
    ["M9", 143.580, 144.000],
    ["M9", 153.580, 148.000],
    ["M9", 143.580, 148.000],
    ["M9", 153.580, 152.000],
    ["M9", 143.580, 152.000],
    ["M9", 153.580, 156.000],
    ["M9", 143.580, 156.000],
    ["M9", 203.580, 144.000],
    ["M9", 193.580, 144.000],
    ["M9", 203.580, 148.000],
    ["M9", 193.580, 148.000],
    ["M9", 203.580, 152.000],
    ["M9", 193.580, 152.000],
    ["M9", 203.580, 156.000],
    ["M9", 193.580, 156.000],
    ["M9", 253.580, 144.000],
    ["M9", 243.580, 144.000],
    ["M9", 253.580, 148.000],
    ["M9", 243.580, 148.000],
    ["M9", 253.580, 152.000],
    ["M9", 243.580, 152.000],
    ["M9", 253.580, 156.000],
    ["M9", 243.580, 156.000],
    ["M9", 53.580, 194.000],
    ["M9", 43.580, 194.000],
    ["M9", 53.580, 198.000],
    ["M9", 43.580, 198.000],
    ["M9", 53.580, 202.000],
    ["M9", 43.580, 202.000],
    ["M9", 53.580, 206.000],
    ["M9", 43.580, 206.000],
    ["M9", 103.580, 194.000],
    ["M9", 93.580, 194.000],
    ["M9", 103.580, 198.000],
    ["M9", 93.580, 198.000],
    ["M9", 103.580, 202.000],
    ["M9", 93.580, 202.000],
    ["M9", 103.580, 206.000],
    ["M9", 93.580, 206.000],
    ["M9", 153.580, 194.000],
    ["M9", 143.580, 194.000],
    ["M9", 153.580, 198.000],
    ["M9", 143.580, 198.000],
    ["M9", 153.580, 202.000],
    ["M9", 143.580, 202.000],
    ["M9", 153.580, 206.000],
    ["M9", 143.580, 206.000],
    ["M9", 203.580, 194.000],
    ["M9", 193.580, 194.000],
    ["M9", 203.580, 198.000],
    ["M9", 193.580, 198.000],
    ["M9", 203.580, 202.000],
    ["M9", 193.580, 202.000],
    ["M9", 203.580, 206.000],
    ["M9", 193.580, 206.000],
    ["M9", 253.580, 194.000],
    ["M9", 243.580, 194.000],
    ["M9", 253.580, 198.000],
    ["M9", 243.580, 198.000],
    ["M9", 253.580, 202.000],
    ["M9", 243.580, 202.000],
    ["M9", 253.580, 206.000],
    ["M9", 243.580, 206.000],
    ["M9", 53.580, 244.000],
    ["M9", 43.580, 244.000],
    ["M9", 53.580, 248.000],
    ["M9", 43.580, 248.000],
    ["M9", 53.580, 252.000],
    ["M9", 43.580, 252.000],
    ["M9", 53.580, 256.000],
    ["M9", 43.580, 256.000],
    ["M9", 103.580, 244.000],
    ["M9", 93.580, 244.000],
    ["M9", 103.580, 248.000],
    ["M9", 93.580, 248.000],
    ["M9", 103.580, 252.000],
    ["M9", 93.580, 252.000],
    ["M9", 103.580, 256.000],
    ["M9", 93.580, 256.000],
    ["M9", 153.580, 244.000],
    ["M9", 143.580, 244.000],
    ["M9", 153.580, 248.000],
    ["M9", 143.580, 248.000],
    ["M9", 153.580, 252.000],
    ["M9", 143.580, 252.000],
    ["M9", 153.580, 256.000],
    ["M9", 143.580, 256.000],
    ["M9", 203.580, 244.000],
    ["M9", 193.580, 244.000],
    ["M9", 203.580, 248.000],
    ["M9", 193.580, 248.000],
    ["M9", 203.580, 252.000],
    ["M9", 193.580, 252.000],
    ["M9", 203.580, 256.000],
    ["M9", 193.580, 256.000],
    ["M9", 253.580, 244.000],
    ["M9", 243.580, 244.000],
    ["M9", 253.580, 248.000],
    ["M9", 243.580, 248.000],
    ["M9", 253.580, 252.000],
    ["M9", 243.580, 252.000],
    ["M9", 253.580, 256.000],
    ["M9", 243.580, 256.000],
    ["M9", 53.580, 294.000],
    ["M9", 43.580, 294.000],
    ["M9", 53.580, 298.000],
    ["M9", 43.580, 298.000],
    ["M9", 53.580, 302.000],
    ["M9", 43.580, 302.000],
    ["M9", 53.580, 306.000],
    ["M9", 43.580, 306.000],
    ["M9", 103.580, 294.000],
    ["M9", 93.580, 294.000],
    ["M9", 103.580, 298.000],
    ["M9", 93.580, 298.000],
    ["M9", 103.580, 302.000],
    ["M9", 93.580, 302.000],
    ["M9", 103.580, 306.000],
    ["M9", 93.580, 306.000],
    ["M9", 153.580, 294.000],
    ["M9", 143.580, 294.000],
    ["M9", 153.580, 298.000],
    ["M9", 143.580, 298.000],
    ["M9", 153.580, 302.000],
    ["M9", 143.580, 302.000],
    ["M9", 153.580, 306.000],
    ["M9", 143.580, 306.000],
    ["M9", 203.580, 294.000],
    ["M9", 193.580, 294.000],
    ["M9", 203.580, 298.000],
    ["M9", 193.580, 298.000],
    ["M9", 203.580, 302.000],
    ["M9", 193.580, 302.000],
    ["M9", 203.580, 306.000],
    ["M9", 193.580, 306.000],
    ["M9", 253.580, 294.000],
    ["M9", 243.580, 294.000],
    ["M9", 253.580, 298.000],
    ["M9", 243.580, 298.000],
    ["M9", 253.580, 302.000],
    ["M9", 243.580, 302.000],
    ["M9", 253.580, 306.000],
    ["M9", 243.580, 306.000],
    ["M9", 53.580, 344.000],
    ["M9", 43.580, 344.000],
    ["M9", 53.580, 348.000],
    ["M9", 43.580, 348.000],
    ["M9", 53.580, 352.000],
    ["M9", 43.580, 352.000],
    ["M9", 53.580, 356.000],
    ["M9", 43.580, 356.000],
    ["M9", 103.580, 344.000],
    ["M9", 93.580, 344.000],
    ["M9", 103.580, 348.000],
    ["M9", 93.580, 348.000],
    ["M9", 103.580, 352.000],
    ["M9", 93.580, 352.000],
    ["M9", 103.580, 356.000],
    ["M9", 93.580, 356.000],
    ["M9", 153.580, 344.000],
    ["M9", 143.580, 344.000],
    ["M9", 153.580, 348.000],
    ["M9", 143.580, 348.000],
    ["M9", 153.580, 352.000],
    ["M9", 143.580, 352.000],
    ["M9", 153.580, 356.000],
    ["M9", 143.580, 356.000],
    ["M9", 203.580, 344.000],
    ["M9", 193.580, 344.000],
    ["M9", 203.580, 348.000],
    ["M9", 193.580, 348.000],
    ["M9", 203.580, 352.000],
    ["M9", 193.580, 352.000],
    ["M9", 203.580, 356.000],
    ["M9", 193.580, 356.000],
    ["M9", 253.580, 344.000],
    ["M9", 243.580, 344.000],
    ["M9", 253.580, 348.000],
    ["M9", 243.580, 348.000],
    ["M9", 253.580, 352.000],
    ["M9", 243.580, 352.000],
    ["M9", 253.580, 356.000],
    ["M9", 243.580, 356.000],
    ["M9", 53.580, 394.000],
    ["M9", 43.580, 394.000],
    ["M9", 53.580, 398.000],
    ["M9", 43.580, 398.000],
    ["M9", 53.580, 402.000],
    ["M9", 43.580, 402.000],
    ["M9", 53.580, 406.000],
    ["M9", 43.580, 406.000],
    ["M9", 103.580, 394.000],
    ["M9", 93.580, 394.000],
    ["M9", 103.580, 398.000],
    ["M9", 93.580, 398.000],
    ["M9", 103.580, 402.000],
    ["M9", 93.580, 402.000],
    ["M9", 103.580, 406.000],
    ["M9", 93.580, 406.000],
    ["M9", 153.580, 394.000],
    ["M9", 143.580, 394.000],
    ["M9", 153.580, 398.000],
    ["M9", 143.580, 398.000],
    ["M9", 153.580, 402.000],
    ["M9", 143.580, 402.000],
    ["M9", 153.580, 406.000],
    ["M9", 143.580, 406.000],
    ["M9", 203.580, 394.000],
    ["M9", 193.580, 394.000],
    ["M9", 203.580, 398.000],
    ["M9", 193.580, 398.000],
    ["M9", 203.580, 402.000],
    ["M9", 193.580, 402.000],
    ["M9", 203.580, 406.000],
    ["M9", 193.580, 406.000],
    ["M9", 253.580, 394.000],
    ["M9", 243.580, 394.000],
    ["M9", 253.580, 398.000],
    ["M9", 243.580, 398.000],
    ["M9", 253.580, 402.000],
    ["M9", 243.580, 402.000],
    ["M9", 253.580, 406.000],
    ["M9", 243.580, 406.000],
    ["M9", 53.580, 444.000],
    ["M9", 43.580, 444.000],
    ["M9", 53.580, 448.000],
    ["M9", 43.580, 448.000],
    ["M9", 53.580, 452.000],
    ["M9", 43.580, 452.000],
    ["M9", 53.580, 456.000],
    ["M9", 43.580, 456.000],
    ["M9", 103.580, 444.000],
    ["M9", 93.580, 444.000],
    ["M9", 103.580, 448.000],
    ["M9", 93.580, 448.000],
    ["M9", 103.580, 452.000],
    ["M9", 93.580, 452.000],
    ["M9", 103.580, 456.000],
    ["M9", 93.580, 456.000],
    ["M9", 153.580, 444.000],
    ["M9", 143.580, 444.000],
    ["M9", 153.580, 448.000],
    ["M9", 143.580, 448.000],
    ["M9", 153.580, 452.000],
    ["M9", 143.580, 452.000],
    ["M9", 153.580, 456.000],
    ["M9", 143.580, 456.000],
    ["M9", 203.580, 444.000],
    ["M9", 193.580, 444.000],
    ["M9", 203.580, 448.000],
    ["M9", 193.580, 448.000],
    ["M9", 203.580, 452.000],
    ["M9", 193.580, 452.000],
    ["M9", 203.580, 456.000],
    ["M9", 193.580, 456.000],
    ["M9", 253.580, 444.000],
    ["M9", 243.580, 444.000],
    ["M9", 253.580, 448.000],
    ["M9", 243.580, 448.000],
    ["M9", 253.580, 452.000],
    ["M9", 243.580, 452.000],
    ["M9", 253.580, 456.000],
    ["M9", 243.580, 456.000],
    ["M9", 53.580, 494.000],
    ["M9", 43.580, 494.000],
    ["M9", 53.580, 498.000],
    ["M9", 43.580, 498.000],
    ["M9", 53.580, 502.000],
    ["M9", 43.580, 502.000],
    ["M9", 53.580, 506.000],
    ["M9", 43.580, 506.000],
    ["M9", 103.580, 494.000],
    ["M9", 93.580, 494.000],
    ["M9", 103.580, 498.000],
    ["M9", 93.580, 498.000],
    ["M9", 103.580, 502.000],
    ["M9", 93.580, 502.000],
    ["M9", 103.580, 506.000],
    ["M9", 93.580, 506.000],
    ["M9", 153.580, 494.000],
    ["M9", 143.580, 494.000],
    ["M9", 153.580, 498.000],
    ["M9", 143.580, 498.000],
    ["M9", 153.580, 502.000],
    ["M9", 143.580, 502.000],
    ["M9", 153.580, 506.000],
    ["M9", 143.580, 506.000],
    ["M9", 203.580, 494.000],
    ["M9", 193.580, 494.000],
    ["M9", 203.580, 498.000],
    ["M9", 193.580, 498.000],
    ["M9", 203.580, 502.000],
    ["M9", 193.580, 502.000],
    ["M9", 203.580, 506.000],
    ["M9", 193.580, 506.000],
    ["M9", 253.580, 494.000],
    ["M9", 243.580, 494.000],
    ["M9", 253.580, 498.000],
    ["M9", 243.580, 498.000],
    ["M9", 253.580, 502.000],
    ["M9", 243.580, 502.000],
    ["M9", 253.580, 506.000],
    ["M9", 243.580, 506.000],
    ["M9", 53.580, 544.000],
    ["M9", 43.580, 544.000],
    ["M9", 53.580, 548.000],
    ["M9", 43.580, 548.000],
    ["M9", 53.580, 552.000],
    ["M9", 43.580, 552.000],
    ["M9", 53.580, 556.000],
    ["M9", 43.580, 556.000],
    ["M9", 103.580, 544.000],
    ["M9", 93.580, 544.000],
    ["M9", 103.580, 548.000],
    ["M9", 93.580, 548.000],
    ["M9", 103.580, 552.000],
    ["M9", 93.580, 552.000],
    ["M9", 103.580, 556.000],
    ["M9", 93.580, 556.000],
    ["M9", 153.580, 544.000],
    ["M9", 143.580, 544.000],
    ["M9", 153.580, 548.000],
    ["M9", 143.580, 548.000],
    ["M9", 153.580, 552.000],
    ["M9", 143.580, 552.000],
    ["M9", 153.580, 556.000],
    ["M9", 143.580, 556.000],
    ["M9", 203.580, 544.000],
    ["M9", 193.580, 544.000],
    ["M9", 203.580, 548.000],
    ["M9", 193.580, 548.000],
    ["M9", 203.580, 552.000],
    ["M9", 193.580, 552.000],
    ["M9", 203.580, 556.000],
    ["M9", 193.580, 556.000],
    ["M9", 253.580, 544.000],
    ["M9", 243.580, 544.000],
    ["M9", 253.580, 548.000],
    ["M9", 243.580, 548.000],
    ["M9", 253.580, 552.000],
    ["M9", 243.580, 552.000],
    ["M9", 253.580, 556.000],
    ["M9", 243.580, 556.000],
    ["M9", 53.580, 594.000],
    ["M9", 43.580, 594.000],
    ["M9", 53.580, 598.000],
    ["M9", 43.580, 598.000],
    ["M9", 53.580, 602.000],
    ["M9", 43.580, 602.000],
    ["M9", 53.580, 606.000],
    ["M9", 43.580, 606.000],
    ["M9", 103.580, 594.000],
    ["M9", 93.580, 594.000],
    ["M9", 103.580, 598.000],
    ["M9", 93.580, 598.000],
    ["M9", 103.580, 602.000],
    ["M9", 93.580, 602.000],
    ["M9", 103.580, 606.000],
    ["M9", 93.580, 606.000],
    ["M9", 153.580, 594.000],
    ["M9", 143.580, 594.000],
    ["M9", 153.580, 598.000],
    ["M9", 143.580, 598.000],
    ["M9", 153.580, 602.000],
    ["M9", 143.580, 602.000],
    ["M9", 153.580, 606.000],
    ["M9", 143.580, 606.000],
    ["M9", 203.580, 594.000],
    ["M9", 193.580, 594.000],
    ["M9", 203.580, 598.000],
    ["M9", 193.580, 598.000],
    ["M9", 203.580, 602.000],
    ["M9", 193.580, 602.000],
    ["M9", 203.580, 606.000],
    ["M9", 193.580, 606.000],
    ["M9", 253.580, 594.000],
    ["M9", 243.580, 594.000],
    ["M9", 253.580, 598.000],
    ["M9", 243.580, 598.000],
    ["M9", 253.580, 602.000],
    ["M9", 243.580, 602.000],
    ["M9", 253.580, 606.000],
    ["M9", 243.580, 606.000],
    ["M9", 53.580, 644.000],
    ["M9", 43.580, 644.000],
    ["M9", 53.580, 648.000],
    ["M9", 43.580, 648.000],
    ["M9", 53.580, 652.000],
    ["M9", 43.580, 652.000],
    ["M9", 53.580, 656.000],
    ["M9", 43.580, 656.000],
    ["M9", 103.580, 644.000],
    ["M9", 93.580, 644.000],
    ["M9", 103.580, 648.000],
    ["M9", 93.580, 648.000],
    ["M9", 103.580, 652.000],
    ["M9", 93.580, 652.000],
    ["M9", 103.580, 656.000],
    ["M9", 93.580, 656.000],
    ["M9", 153.580, 644.000],
    ["M9", 143.580, 644.000],
    ["M9", 153.580, 648.000],
    ["M9", 143.580, 648.000],
    ["M9", 153.580, 652.000],
    ["M9", 143.580, 652.000],
    ["M9", 153.580, 656.000],
    ["M9", 143.580, 656.000],
    ["M9", 203.580, 644.000],
    ["M9", 193.580, 644.000],
    ["M9", 203.580, 648.000],
    ["M9", 193.580, 648.000],
    ["M9", 203.580, 652.000],
    ["M9", 193.580, 652.000],
    ["M9", 203.580, 656.000],
    ["M9", 193.580, 656.000],
    ["M9", 253.580, 644.000],
    ["M9", 243.580, 644.000],
    ["M9", 253.580, 648.000],
    ["M9", 243.580, 648.000],
    ["M9", 253.580, 652.000],
    ["M9", 243.580, 652.000],
    ["M9", 253.580, 656.000],
    ["M9", 243.580, 656.000],
    ["M9", 53.580, 694.000],
    ["M9", 43.580, 694.000],
    ["M9", 53.580, 698.000],
    ["M9", 43.580, 698.000],
    ["M9", 53.580, 702.000],
    ["M9", 43.580, 702.000],
    ["M9", 53.580, 706.000],
    ["M9", 43.580, 706.000],
    ["M9", 103.580, 694.000],
    ["M9", 93.580, 694.000],
    ["M9", 103.580, 698.000],
    ["M9", 93.580, 698.000],
    ["M9", 103.580, 702.000],
    ["M9", 93.580, 702.000],
    ["M9", 103.580, 706.000],
    ["M9", 93.580, 706.000],
    ["M9", 153.580, 694.000],
    ["M9", 143.580, 694.000],
    ["M9", 153.580, 698.000],
    ["M9", 143.580, 698.000],
    ["M9", 153.580, 702.000],
    ["M9", 143.580, 702.000],
    ["M9", 153.580, 706.000],
    ["M9", 143.580, 706.000],
    ["M9", 203.580, 694.000],
    ["M9", 193.580, 694.000],
    ["M9", 203.580, 698.000],
    ["M9", 193.580, 698.000],
    ["M9", 203.580, 702.000],
    ["M9", 193.580, 702.000],
    ["M9", 203.580, 706.000],
    ["M9", 193.580, 706.000],
    ["M9", 253.580, 694.000],
    ["M9", 243.580, 694.000],
    ["M9", 253.580, 698.000],
    ["M9", 243.580, 698.000],
    ["M9", 253.580, 702.000],
    ["M9", 243.580, 702.000],
    ["M9", 253.580, 706.000],
    ["M9", 243.580, 706.000],
    ["M9", 53.580, 744.000],
    ["M9", 43.580, 744.000],
    ["M9", 53.580, 748.000],
    ["M9", 43.580, 748.000],
    ["M9", 53.580, 752.000],
    ["M9", 43.580, 752.000],
    ["M9", 53.580, 756.000],
    ["M9", 43.580, 756.000],
    ["M9", 103.580, 744.000],
    ["M9", 93.580, 744.000],
    ["M9", 103.580, 748.000],
    ["M9", 93.580, 748.000],
    ["M9", 103.580, 752.000],
    ["M9", 93.580, 752.000],
    ["M9", 103.580, 756.000],
    ["M9", 93.580, 756.000],
    ["M9", 153.580, 744.000],
    ["M9", 143.580, 744.000],
    ["M9", 153.580, 748.000],
    ["M9", 143.580, 748.000],
    ["M9", 153.580, 752.000],
    ["M9", 143.580, 752.000],
    ["M9", 153.580, 756.000],
    ["M9", 143.580, 756.000],
    ["M9", 203.580, 744.000],
    ["M9", 193.580, 744.000],
    ["M9", 203.580, 748.000],
    ["M9", 193.580, 748.000],
    ["M9", 203.580, 752.000],
    ["M9", 193.580, 752.000],
    ["M9", 203.580, 756.000],
    ["M9", 193.580, 756.000],
    ["M9", 253.580, 744.000],
    ["M9", 243.580, 744.000],
    ["M9", 253.580, 748.000],
    ["M9", 243.580, 748.000],
    ["M9", 253.580, 752.000],
    ["M9", 243.580, 752.000],
    ["M9", 253.580, 756.000],
    ["M9", 243.580, 756.000],
    ["M9", 53.580, 794.000],
    ["M9", 43.580, 794.000],
    ["M9", 53.580, 798.000],
    ["M9", 43.580, 798.000],
    ["M9", 53.580, 802.000],
    ["M9", 43.580, 802.000],
    ["M9", 53.580, 806.000],
    ["M9", 43.580, 806.000],
    ["M9", 103.580, 794.000],
    ["M9", 93.580, 794.000],
    ["M9", 103.580, 798.000],
    ["M9", 93.580, 798.000],
    ["M9", 103.580, 802.000],
    ["M9", 93.580, 802.000],
    ["M9", 103.580, 806.000],
    ["M9", 93.580, 806.000],
    ["M9", 153.580, 794.000],
    ["M9", 143.580, 794.000],
    ["M9", 153.580, 798.000],
    ["M9", 143.580, 798.000],
    ["M9", 153.580, 802.000],
    ["M9", 143.580, 802.000],
    ["M9", 153.580, 806.000],
    ["M9", 143.580, 806.000],
    ["M9", 203.580, 794.000],
    ["M9", 193.580, 794.000],
    ["M9", 203.580, 798.000],
    ["M9", 193.580, 798.000],
    ["M9", 203.580, 802.000],
    ["M9", 193.580, 802.000],
    ["M9", 203.580, 806.000],
    ["M9", 193.580, 806.000],
    ["M9", 253.580, 794.000],
    ["M9", 243.580, 794.000],
    ["M9", 253.580, 798.000],
    ["M9", 243.580, 798.000],
    ["M9", 253.580, 802.000],
    ["M9", 243.580, 802.000],
    ["M9", 253.580, 806.000],
    ["M9", 243.580, 806.000],
]
