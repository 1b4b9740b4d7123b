# Cycle model of the section's arbitration on the CIR memories.
# Finder: tap t, antenna a read requested in order a=0..5, one per cycle, nominal cycle 2W+10+6t+a
# after slot L's seg_end (inferred: compare at 2W+22+6t, last read 7 cycles before, 7W+2 bound).
# A refused read is retried next cycle; all later reads shift.  Unload writes: W consecutive cycles.
# Priority: unload write > finder read > AHB.
import itertools
W=24
def run(writes_ant, write_start, pair, ahb=None, ahb_ant=None):
    """writes_ant: antenna of the unload run; write_start: first write cycle; pair: derivative rule.
    ahb: arrival cycle of an AHB read of ahb_ant. Returns (finder delay at end, ahb grant cycle)."""
    mac=(lambda a: a>>1) if pair else (lambda a: a)
    wr=set(range(write_start, write_start+W))
    t=0; a=0; cyc=2*W+10; refused=0; grant=None
    reads=[]
    while t < W or (ahb is not None and grant is None):
        busy=set()
        if cyc in wr: busy.add(mac(writes_ant))
        fin=None
        if t < W:
            if mac(a) in busy: refused+=1
            else:
                busy.add(mac(a)); fin=(t,a)
        if ahb is not None and grant is None and cyc>=ahb and mac(ahb_ant) not in busy:
            grant=cyc
        if fin:
            a+=1
            if a==6: a=0; t+=1
        cyc+=1
        if cyc>10000: break
    return refused, grant
def group_cycle(t,k): return 2*W+10+6*t+k
print(f"W={W}; finder tap t antenna a read at 2W+10+6t+a; compare at 2W+22+6t")
for r in [0,1]:
    print(f"\nUnload run of antenna {r} (reference) starting at cycle k of tap group t=5 (no earlier stall):")
    for k in range(6):
        s=group_cycle(5,k)
        d_der,_=run(r,s,True); d_main,_=run(r,s,False)
        print(f"  k={k} (finder asks antenna {k}): compare delay derivative {d_der}, mainline {d_main}")
print("\nAHB read of antenna 1, finder only, arrival at group cycle k (t=5):")
for k in range(6):
    s=group_cycle(5,k)
    _,g=run(0,10**6,True,ahb=s,ahb_ant=1)
    print(f"  k={k}: granted at k+{g-s}")
print("\nWorst AHB wait, any arrival, unload run of antenna 0 or 1 at any start, AHB to antenna 0/1, finder running:")
worst=(0,None)
for wa in [0,1]:
  for aa in [0,1]:
    for s in range(group_cycle(3,0),group_cycle(4,0)):
      for arr in range(s-8,s+W+8):
        _,g=run(wa,s,True,ahb=arr,ahb_ant=aa)
        if g-arr>worst[0]: worst=(g-arr,(wa,aa,s-group_cycle(3,0),arr-s))
print("  ",worst, "(wait, (unload ant, ahb ant, run start k, arrival - run start))")
# 7W+2 bound check: latest seg_end s such that the run (s+W+7..) meets a finder read of {a, a^1}
for pair in [False,True]:
    print("\nlatest seg_end (after slot L) that can move a compare, by antenna, pair rule" if pair else "\nlatest seg_end that can move a compare, by antenna, mainline")
    out=[]
    for a in range(6):
        best=None
        for s in range(0,12*W):
            d,_=run(a,s+W+7,pair)
            if d>0: best=s
        out.append(f"a={a}:{best}")
    print("  "+" ".join(out), f"(7W+2={7*W+2})")
