# Drops the first feed point of the [power] table
0,/\["TopMetal1"/{/\["TopMetal1"/d}
