#!/usr/bin/env python3
"""Counts the hold buffers on the trunks of input ports in a final netlist: every buffer
named hold<N> reached from a port through buffers alone.
Usage: port_hold_buffers.py FINAL.v PORT_REGEX"""
import re,sys,collections
t=open(sys.argv[1]).read()
insts=re.findall(r'\n\s*(\S+)\s+(\S+)\s*\((.*?)\);',t,re.S)
fan=collections.defaultdict(list)
for cell,name,conns in insts:
    pins=dict(re.findall(r'\.(\w+)\(([^()]*)\)',conns))
    if cell.startswith('BUF') and 'A' in pins and 'Y' in pins:
        fan[pins['A'].strip()].append((name,pins['Y'].strip()))
names=[]
for p in re.findall(r'\n\s*input\s+(\[(\d+):(\d+)\])?\s*(\w+)\s*;',t):
    rng,hi,lo,n=p
    if rng:
        for i in range(int(lo),int(hi)+1): names.append(f'{n}[{i}]')
    else: names.append(n)
tot=collections.Counter(); per=[]
for n in names:
    if not re.match(sys.argv[2],n): continue
    # BFS through buffers
    frontier=[n]; holds=0
    while frontier:
        net=frontier.pop()
        for name,y in fan.get(net,[]):
            if name.startswith('hold'): holds+=1
            frontier.append(y)
    per.append((holds,n))
per.sort(reverse=True)
print(sys.argv[1], 'ports',len(per),'hold buffers on port trunks',sum(h for h,_ in per),'max',per[:3])
