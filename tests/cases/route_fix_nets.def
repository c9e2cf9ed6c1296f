VERSION 5.8 ;
# Cases for scripts/route_fix/patch_touches.py: the run r10 patch of net
# _000956_ that shares a 1 nm edge with a VSS via landing on M4, and a net
# whose patches stand clear of it. A minimal case, not a flow output.
DESIGN route_fix_case ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
- touch
  + ROUTED M3 ( 212121 18924 ) ( 212121 19017 )
  NEW M4 ( 212121 18924 ) ( 212589 18924 )
  NEW M4 ( 212121 18924 ) RECT ( -53 -12 -20 12 )
  NEW M4 ( 212121 18924 ) RECT ( -90 -12 -53 12 ) ;
- clear
  + ROUTED M4 ( 212300 19200 ) ( 212589 19200 )
  NEW M4 ( 212300 19200 ) RECT ( -53 -12 -20 12 ) ;
END NETS
END DESIGN
