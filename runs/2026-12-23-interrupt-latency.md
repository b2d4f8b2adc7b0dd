# Interrupt latency through the status bridge

The interrupt budget (specification, Interface timing budgets, Interrupt) counted three
`prec` edges for the acknowledge to reach the source and the next copy to be taken, and
took one `prec` period off for an event that comes a cycle after the copy. The bridge
takes its copy on the edge after its registered `take`, so the source needs four edges,
and an event raised on the edge that takes a copy misses that copy by no period at all.
The table summed to 201.29 ns against the 200 ns that the interface promised.

We ran the bridge's own testbench without resets, `prec` at 90 MHz and `reg` at 50 MHz:

    iverilog -g2005 -s tb_host_bridge -o b.vvp tests/tb/shell/tb_host_bridge.v \
        rtl/shell/host/bte_host_bridge.v rtl/common/bte_sync_bit.v rtl/common/bte_reset_sync.v
    vvp -n b.vvp +mode=0 +seed=1 +source_half=5.5556 +destination_half=10.0

on 1622948 (seeds 1 to 8 give the same line):

    DONE deliveries 6002 delivered 8953 exempt 2 repeats 0 older 0 lost 0 unstable 0 torn 0 late 0 gaps 0 kept 0 dropped 0 source_resets 0 destination_resets 0 latency_max 167.8

The bench measures at the falling `reg` edge after `event_out` changes, so the event
reaches `event_out` at most 157.8 ns after its edge. Stepping the `reg` phase against the
copy's edge over a whole `reg` period in 200,000 steps, with the four `prec` edges, gives
160.00 ns at most, when the copy's edge falls just after a `reg` edge.

| Term | Before | Now |
|---|---|---|
| Acknowledge seen, next copy taken | 33.33 ns, three edges | 40.00 ns, four edges, the first 6.67 ns late |
| Event to `event_out` | 141.22 ns | 160.00 ns (157.8 ns in the bench) |
| At the pin | 190.18 ns | 207.96 ns |
| Promise | 0.2 us, 9.82 ns margin | 0.21 us, 2.04 ns margin |

The interface now promises 0.21 us. Two checks were left as they are. The interrupt unit
testbench holds event to irq_n, at the register and without the pad, to 200 ns for events
fired at its own few phases, and the top-level checker's 120 ns bounds irq_n after writes
to IRQ_ENABLE and IRQ_CLEAR, a path from `reg` alone.
