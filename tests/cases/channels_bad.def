# Deliberately bad input for scripts/check_channels.py: the top's partitions with a 12 um channel between the north lanes and the projection partition.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 228112 285410 ) ;
COMPONENTS 5 ;
    - u_lane0 cfr_lane + FIXED ( 8000 183350 ) N ;
    - u_lane1 cfr_lane + FIXED ( 118052 183350 ) N ;
    - u_lane2 cfr_lane + FIXED ( 8000 0 ) FS ;
    - u_lane3 cfr_lane + FIXED ( 118052 0 ) FS ;
    - u_projection cfr_projection + FIXED ( 8000 110060 ) N ;
END COMPONENTS
END DESIGN
