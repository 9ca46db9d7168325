run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,util_pct,slvt_pct,note
tile-place-0,pau_tile,place,-48.1,-1375.7,8.2,,,26998,4205.6,54.5,10.4,early RTL with lane S1 straight from the home store's read data
tile-vt-base,pau_tile,place,62.0,0.0,8.2,,,22021,3909.7,54.3,13.1,flat synthesis with LVT RVT SLVT
tile-vt-lvt-rvt,pau_tile,place,-42.3,-798.3,15.2,,,22365,3937.7,54.6,0.0,flat synthesis with LVT RVT
tile-vt-hier,pau_tile,place,85.9,0.0,9.8,,,22402,3967.8,54.2,23.1,hierarchical synthesis with LVT RVT SLVT
tile-place-1,pau_tile,place,72.0,0.0,8.4,,,22121,3924.2,54.2,13.2,complete tile RTL with two pins placed on one spot
tile-place-2,pau_tile,place,63.4,0.0,8.6,0,,21983,3887.3,53.8,13.3,scan outputs hold a net through pin placement
