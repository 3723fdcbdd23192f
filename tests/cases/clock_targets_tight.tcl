# targets below what any tree of the partition reaches: the clock report must fail on each
dict set targets mean 0.5
dict set targets skew 0.01
dict set targets levels 2
dict set targets status 0.5
