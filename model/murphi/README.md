# Host-write protocol model

## 1 Design

The model prc_host_write.m is a cycle-level Murphi description of the host-write path of prc against the page phases of the specification (sections 9 to 11). One rule fires per clock edge. The inputs of the edge (ingress valid, egress ready and one host write) are chosen nondeterministically, and only the inputs that the block can take in that cycle are offered, so a state whose every successor equals itself is reported by the stuttering deadlock check of rumur.

The block side contains the page-count and window logic, the ingress holding register with host priority, the page buffer, the filled flags, a one-entry early-write table, the read_seen and dirty marks, the scoring passes, the rescore sweep, the SELECT run, the drain and the decision, and the encoder reads. The host-write pipeline has the stages P, C and W of the specification, a commit at the edge after W and an acknowledge register loaded at the commit edge.

Data is kept as versions. Each half of a line holds either the ingress data of a page or the identity of the last host write that covered it, and each cost entry holds the versions the scoring read returned. The channel applies every merged acknowledge to its own copy of each page in acknowledge order.

## 2 Sizes

The sizes below are the smallest at which the requests collide.

| constant | value | reason |
|---|---|---|
| LINES | 2 | two lines, four ingress beats of half a line |
| HALVES | 2 | byte enables as low half, high half or both, matching the ingress beats |
| PAGES | 2 | two pages in sequence, sequence numbers modulo 4 |
| PASSES | 2 | two scoring passes, so the rescore order per pass is exercised |
| RESTART_LIMIT | 2 | as specified |
| early-write table | 1 entry | with two lines, a write to the second unfilled line must wait for the entry |
| WRITE_BUDGET | 3 | forcing a line raw needs one write per restart and one more |
| SELECT_CYCLES | 2 | cycles from the last scoring read to the end of a SELECT run |
| MAX_PAGE_AGE | 2 | oldest page the host names, counted back from the open page |

## 3 Checks

The following properties are checked in every reachable state or transition.

| check | error text |
|---|---|
| encoder reads the acknowledged content of each line | encoded line differs from the acknowledged content |
| a merged acknowledge arrives before its line is encoded | merged acknowledge after the line was encoded |
| a merged write lands only in the page it names | merged write landed in another page |
| a merged write commits only while the window is open | merged write committed after the window closed |
| a write to the open page accepted before the SELECT end is merged | write accepted before the SELECT end was not merged |
| the window closes with no merged write in flight | window closed with a merged write in flight |
| a line whose costs do not match its content is forced raw | line scored on old data is not forced raw |
| acknowledges in acceptance order, exactly one each | acknowledge out of order or repeated |
| acknowledge three cycles after acceptance unless the write waited for the next page or an entry | acknowledge later than three cycles |
| restarts at most 2 | range of the restart counter |
| no deadlock | stuttering deadlock check |
| every session can finish | liveness, in the run with two writes |

Cover statements make sure that the main scenarios are reached, for example a commit at the edge of a scoring read of the same line, a write waiting for an early-write entry, a second restart and a line forced raw. A cover that is never hit fails the run.

## 4 Runs

The target `model` in model.mk runs three configurations, and `model-bad` runs the cases listed in tests/cases/prc_host_write_faults.tsv, each of which must fail with its own error text. Every run is limited to 5 minutes and uses 2 threads. The figures below were measured on the shared build machine.

| run | overrides | states | rules fired | time |
|---|---|---|---|---|
| prc_host_write | none | 2,637,157 | 9,779,445 | 86 s |
| prc_host_write_live | WRITE_BUDGET=2 CHECK_LIVENESS=1 | 154,704 | 447,865 | 38 s |
| prc_host_write_pages | PAGES=5 PASSES=1 WRITE_BUDGET=2 MAX_PAGE_AGE=1 | 347,718 | 1,143,723 | 19 s |

The fault cases are selected by the constant FAULT. The case prc_host_write_page_alias is not a broken rule. It runs five pages with the host naming pages up to two before the open page, and it shows that hw_page, counted modulo 4, takes a write for a page three behind the page opening at its acceptance edge for the next page. The run prc_host_write_pages keeps the host within one page before the open page and passes.

| FAULT | broken rule | reported as |
|---|---|---|
| 1 | decision at the SELECT end without the drain | merged write committed after the window closed |
| 2 | dirty mark decided when the write enters C | line scored on old data is not forced raw |
| 3 | classification ignores hw_page | merged write landed in another page |
| 4 | a write to an unfilled line is held until the line fills | acknowledge later than three cycles |
| 5 | ingress ignores the early-write mask | encoded line differs from the acknowledged content |
| 6 | a read at the commit edge does not mark the line dirty | line scored on old data is not forced raw |

## 5 Modelling decisions

These points are not stated by the specification and were fixed as follows.

1. hw_ready in a cycle is a function of the state at the start of that cycle. A write can be accepted at the edge that ends a SELECT run, and hw_ready is low from the next cycle until the decision.
2. The decision is taken at the first edge at which C and W are empty and P holds no mergeable write. That edge is also the first edge of a rescore sweep, so no commit can coincide with it.
3. A write is classified for the last time at the edge at which it leaves P, against the page count after the edge that accepted it.
4. An ingress beat is written to the page buffer at the edge after its acceptance unless a merged commit is due at that edge. Only merged commits take the write ports. ing_ready is low in a cycle in which the holding register is full and a merged commit is due.
5. A line is filled when its second half has been written to the page buffer, not when the beat was accepted.
6. The encoder reads no line at the edge of the close. It then reads one line per cycle in which the egress is ready, and the next page can open one edge after the last read.
7. The host names at most the next page, and never a page that the ingress will not send, because a write for the next page holds hw_ready low until that page's first data beat.
8. The host offers a write only while hw_ready is high. Because hw_ready does not depend on hw_valid, this is equivalent to holding the write until it is accepted.

## 6 Not modelled

Reset (section 10) is not modelled inside a run. Every run starts from the reset state and a new session starts when both pages have left. Configuration packets, candidates, the selection arithmetic, slot contents and the trailer fields are left out, and the egress is one beat per line and one trailer beat. The delay from the last scoring read to the cost write is part of the SELECT run, and the passes follow each other without a gap.
