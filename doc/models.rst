Protocol models
===============

The miss, write-back, sweep and pipeline rules of ``l1d_pipeline``, ``l1d_store_buffer``,
``l1d_miss`` and ``l1d_inval`` are checked with two explicit-state Murphi models. The
message model (``model/murphi/l1d_messages.m``) follows the miss entries, the write-back
buffer, the sweep and the AXI4 channels with no stage timing. The pipeline model
(``model/murphi/l1d_pipeline.m``) follows S1 to S3 cycle by cycle with the store buffer,
the replay queue and the dirty flops. Both are checked with rumur. ``make model`` runs
them outside CI, and ``make model-seeded`` runs them with faults put in on purpose.

Message model
-------------

The model contains the miss entries, the write-back buffer, the invalidation engine,
the table cache, one cache set and the AXI4 read and write channels. A request goes
through the S3 compare in one step, so stage timing is not part of this model. Each
unit sends on its own AXI4 ID, and the memory serves every outstanding read and write
in any order, which is all that AXI4 promises between IDs and between the read and
write channels. A response is delivered by ID to its owner, and the owner asserts
that its state expects it, so an unexpected R or B stops the run with an error.

Sizes
~~~~~

========================= ===== =============================================
item                      size  note
========================= ===== =============================================
sets                      1     every line collides
ways                      2
lines                     3     object 0 at lines 0 and 1, object 1 at line 0
table cache entries       1     both objects share it, so table entries are evicted
miss entries              2
write-back entries        1
requests in flight        2     request IDs, each with its age
memory places             3     one per object and one spare for relocation
data values               0, 1  memory starts at 0 and stores write 1
========================= ===== =============================================

We use a table cache of one entry (the design has two ways) because that is the
smallest size at which a dirty line can outlive its table entry (R2). Stores write
only the value 1. With stores of 0 as well the run passed five minutes without
finishing, so the model catches a stale word only until it has been written once
per line in a trace.

What is checked
~~~~~~~~~~~~~~~

=========== ================================================================
kind        property
=========== ================================================================
ownership   no line is valid in two ways, and no fill writes a line that is present
ownership   no line is in the cache and in the write-back buffer at once (C1)
ownership   no two miss entries hold one line, and no two fetch one table entry
ownership   a table fill never installs an object that the table cache holds
ownership   a held object has no table entry and no line in the cache (C2)
data        a load returns the last store accepted before it to its word
data        no store or load is answered ahead of an older store to its word
data        every cached line and every write-back entry holds the newest data
data        memory holds the newest data of every line that is not in the cache or the buffer
data        no line is read from, and no write-back lands in, a place that software has released (C3)
order       a line read waits until no write-back of that line is waiting for its B
protocol    every R and B arrives at a unit that expects it, and no ID is reused while busy
deadlock    from every state, a state with no request in flight can be reached
deadlock    from every state, the sweep can finish and the write-back buffer can drain
=========== ================================================================

The liveness properties are checked as rumur does it: from every reachable state, a
state that satisfies the property must be reachable. This finds deadlock and cycles
that can never leave, but it does not prove that a fair arbiter always gets there.

Runs
~~~~

The message model has two runs, because bus errors and relocation together run
past five minutes:

* ``messages-traffic`` allows AXI4 error responses on every read and write (R13)
  and no relocation.
* ``messages-relocation`` allows relocation sweeps and no error responses, with one
  request in flight (``REQUESTS`` 1). Two requests in flight ran past five minutes.

The relocation run keeps every sweep check (C2 and C3), and a victim can still be in
the write-back buffer when the sweep starts, because a miss evicts it before the
sweep and the write-back waits for its B. The cut leaves out a second request in
flight while an object is swept or held. So the model does not show that a request
of another object proceeds while one object's request waits, nor any ordering
between two requests around a sweep.

Pipeline model
--------------

The pipeline model fires one rule per ``clk`` cycle. The rule's parameters are the
inputs of that cycle (a port request with its line, the R beat of a line read, a B
response and a victim way), and its body moves the three stages together. A request
reads the tags, the data word and, in the seeded fault only, the store buffer in S1
and keeps what it read. In S3 it decides with those values, so a request that read
before a tag write or a drain carries stale values, as the RTL does.

The model follows the stage rules of the specification:

* ``lsu_req_ready`` is a flop. It is low while a fill, a tag clear that may go, a
  copy-out or a replay waits for a slot, while a victim's words drain, and while the
  replay queue holds a request. Internal operations enter S1 only in slots in which no request was
  accepted, in the order fill, tag clear, copy-out, entry replay (oldest first),
  queue head.
* The store buffer holds one word per way (a line has one word). A store hit enters it in S3 and sets the
  way's dirty flop. A load takes the buffered word in S3. A word drains in any cycle
  whose S1 reads or writes no data macro, and a victim's words force such a cycle.
  A drained word stays visible until no load that read its macro before the drain is
  left in S2 or S3.
* In S3 a request from the port waits behind an older queued request to its line
  (C4). A request from the port or the queue waits behind every live miss entry of
  its line, and an entry's replay waits only behind older ones. A miss takes an
  entry. A request that needs an entry and finds none goes to the replay queue (C6).
  Only one queued request is in the pipeline at a time, and one that still finds no
  entry goes back to the head of the queue.
* A victim is an empty way if there is one, else any way that no entry holds. An
  entry holds its way from the choice until its replay after the fill has decided,
  so no other miss can evict a filled line before its replay. Whether a victim is
  dirty is settled when it is chosen, from its tag dirty bit and its dirty flop. It
  then goes through the steps of C1: a tag clear in S1, and for a dirty victim a
  drain of its buffered words and a copy-out into the write-back buffer. The line read follows, and it waits for the B of a write-back of its line.
  A dirty victim's tag clear is granted only while the write-back entry is free,
  and the grant reserves the entry for its copy-out.
* A tag write in S1 does not disturb the requests in S2 and S3, although they read
  the tags before it. A load that read a victim's tag before the clear answers as a
  hit with the word it read, merged with the store buffer in S3. A store that hits
  a chosen victim waits behind the entry that chose it, from the choice until the
  tag clear has passed S3, or goes to the queue when no entry is free. A request
  that read the tags before a fill of its line misses in S3 and waits behind the
  filling entry, which stays live until its replay answers.
* The fill writes tag and data in one S1 cycle. The tag's dirty bit is set when a
  store allocated the line, and the dirty flop is cleared. The entry then replays,
  and a store is performed by that replay.

Sizes
~~~~~

================== ======== ================= ==================== ========================================
item               pipeline pipeline-two-ways pipeline-two-entries note
================== ======== ================= ==================== ========================================
sets               1        1                 1                    every request collides on the set
ways               1        2                 1
lines              2        3                 2                    every miss evicts with one way
words per line     1        1                 1                    one data half, one buffered word
miss entries       1        1                 2
replay queue       4        4                 4
write-back entries 1        1                 1
requests in flight 3        2                 3                    request IDs, each with its age
data values        0, 1     0, 1              0, 1                 a store writes the opposite of the
                                                                   newest value
================== ======== ================= ==================== ========================================

Every store writes the opposite of the newest value of its word, so a load that
misses the last store always returns the wrong value. With two ways, three lines and
three requests the run passed five minutes (more than 60 M states), with any value
per store as well as with this rule, so the two-way run has two requests in flight
and the three-request runs have one way. Three requests are needed for C4 (one in the entry, one queued
for want of an entry, one accepted in the cancel cycle), and only the one-way runs
have them. The two-entry run is the only one in which a request takes an entry to
wait behind another entry, for its line or for a chosen victim.

What is checked
~~~~~~~~~~~~~~~

=========== ================================================================
kind        property
=========== ================================================================
ownership   no line is valid in two ways, and a fill never writes a present line
ownership   no line is valid while it is a victim or in the write-back buffer (C1)
ownership   a fill writes no way that still has a buffered word
ownership   a pending buffered word belongs to a valid line or to a victim being cleared
ownership   a copy-out goes into the write-back entry that its tag clear reserved
C1          a victim is read only after its tag clear and after its words have drained
C1          a victim that was clean when chosen has no dirty flop and no pending word
            until its tag clear has passed S3, so no store to it is lost
data        a load returns the newest store accepted before it to its word, through the
            buffer, the macro, a fill or a write-back and refetch
data        the newest copy of every line (buffer, way, victim, write-back entry or
            memory) holds its last store
order       no request is answered while an older request to its line is unanswered, so
            no hit overtakes a replay of its line and C4 holds
C4          a request from the port is queued behind another only if that one is older
deadlock    from every state, a state with no request in flight can be reached
deadlock    from every state, the write-back buffer can drain
=========== ================================================================

Store then load at 1, 2 and 3 cycles is part of the data check, because the port may
send any request in any cycle. For example, a load one cycle behind a store reaches
S3 one cycle after the store entered the buffer, so it must take the word there,
and a load that read its macro in the cycle before a drain must still see the
drained word in S3. In the same way, a load that read a victim's tag and word just
before the tag clear answers in S3 with that word, and the check compares it with
the newest store to the line.

The queue rule of C6 is built into the model rather than checked: a request goes to
the replay queue only when it needs an entry and none is free, or when an older
request to its line is queued.

Results
-------

==================== ============ ============ ======= ==========================
run                  states       rules        time    result
==================== ============ ============ ======= ==========================
messages-traffic     7,612,221    30,381,848   195 s   No error found
messages-relocation  1,386,240    4,174,224    23 s    No error found
pipeline             704,957      1,728,049    52 s    No error found
pipeline-two-ways    1,448,992    4,267,486    143 s   No error found
pipeline-two-entries 2,280,437    5,901,977    198 s   No error found
==================== ============ ============ ======= ==========================

All figures come from rumur 2025.02.02 on the models of the commit that records
them. The message rows are from an earlier ``make model`` with 4 threads, which then
had four runs and ended with "4 passed, 0 failed". The message model has changed
only in comments since. The pipeline rows are from ``make model-pipeline
model-pipeline-two-ways model-pipeline-two-entries MODEL_THREADS=1``. One thread is
slower than the default of 4, and at 198 s the two-entry run is the closest to the
limit. ``make model`` as a whole was not run again. A run passes only when the
verifier exits 0 within 300 s and prints "No error found".

Before the pipeline model followed the RTL's rules after a tag write and for the
write-back reservation, it sent the requests in S2 and S3 round again. The same
single-thread runs of that version gave 835,357 states in 59 s (pipeline) and
1,929,424 states in 176 s (pipeline-two-ways).

Seeded faults
~~~~~~~~~~~~~

``make model-seeded`` runs each model with one fault put in by a constant and
passes only when every one of them ends with an error trace.

====================== =========================== ======== ==========================================
run                    constant                    states   error
====================== =========================== ======== ==========================================
seeded-no-b-wait       ``BUG_NO_B_WAIT``           38,732   load returned a value other than the last
                                                            store to its word
seeded-early-done      ``BUG_SWEEP_EARLY_DONE``    5,298    write-back into a released place
seeded-no-line-compare ``BUG_NO_LINE_COMPARE``     405      no line fetched by two entries
seeded-early-match     ``BUG_LATE_STORE_MISSED``   4,924    load returned a value other than the newest
                                                            store to its word
seeded-victim-store    ``BUG_STORE_PASSES_VICTIM`` 7,713    a victim that was clean when chosen takes
                                                            no store
====================== =========================== ======== ==========================================

``BUG_NO_B_WAIT`` sends a line read while the write-back of that line waits for its
B. ``BUG_SWEEP_EARLY_DONE`` lets the sweep report done while a write-back of the
object waits for its B (relocation run sizes). ``BUG_NO_LINE_COMPARE`` drops the
line compare with miss entries, so a second entry fetches a line already being
fetched. ``BUG_LATE_STORE_MISSED`` makes a load match the store buffer in S1 instead
of S3. ``BUG_STORE_PASSES_VICTIM`` stops the wait of stores on a chosen victim once
its tag clear is granted, so a store in S1 or S2 at the grant reaches a victim that
was clean when chosen.

The state counts are from ``make model-seeded MODEL_THREADS=1``, which ended with
"5 found, 0 missed". With one thread the search order is the same on every run.
With more threads it changes from run to run, so the state counts and traces can
differ. The traces of the message model below come from an earlier 4-thread run
and those of the pipeline model from the single-thread run. Each is a bench case.

Rules decided in the model
--------------------------

The plan leaves these points open. The model uses the following rules, and the
specification must state them.

#. A request waits behind a live miss entry of its line. It waits behind a miss
   entry of its object only while that entry is still fetching the table entry.
   Once the table fill has arrived, requests to other lines of the object go ahead.
#. After a table fill, the miss entry replays with the table word that it fetched
   itself and does not look the table cache up again. Otherwise another object's
   table fill can evict the entry between the fill and the replay and send it round
   again without end.
#. A table entry may be fetched again by a new miss entry while an older entry of
   the same object still holds its own copy. Only two fetches in flight at once for
   one object are forbidden.
#. The victim way is chosen when the line read is about to be sent, among ways with
   no fill in flight, and is reserved for the fill. A dirty victim needs a free
   write-back entry first, and its tag is cleared in the same step that its data
   moves into the buffer. If no way or no buffer entry is free, the miss entry waits
   holding its place. This cannot deadlock because fills and write-backs wait for
   nothing but AXI4 responses.
#. The write-back buffer's own table fetch does not install the entry in the table
   cache. It only gives the base to that write-back, so no second table install can
   happen.
#. The sweep does not fetch a table entry. Its dirty lines enter the write-back
   buffer like victims, and the buffer finds the base in the table cache or by its
   own fetch. The table entry in memory still holds the old base until the sweep
   reports done, so the write goes to the old place.
#. A write-back that gets an error response (on its table fetch or on its B) is
   logged, and its line is lost. A later load of that word returns whatever memory
   holds.
#. A line or table fill with an error response answers its request with fault 3,
   installs nothing and frees its way.
#. A request to an object that is being swept or held waits, and it does not count
   as an older request to its object for requests of other objects.

The pipeline model adds these rules:

10. A tag write leaves the requests in S2 and S3 in place. Loads of a victim line
    answer with what they read, and stores that hit a chosen victim wait behind its
    entry. A request that read the tags before a fill of its line misses and waits
    behind the filling entry. This is the rule of the specification (Miss handling,
    victim step 1 and the fill), and the model follows it.
11. Only one queued request is in the pipeline at a time. One that still finds no
    entry goes back to the head of the queue, so a younger request to its line
    cannot pass it.
12. A victim counts as dirty when its tag dirty bit or its dirty flop is set at the
    time it is chosen. Because stores to it wait from then on, a clean victim stays
    clean, and its tag clear is followed by the line read with no drain and no
    copy-out.
13. A line read waits while its line is a victim between tag clear and copy-out,
    as well as while its write-back waits for B.
14. An entry that waits behind another entry goes on when that entry is ready to
    replay or is free. This is the RTL's release rule (``release_wait``).
15. An entry holds its way from the victim choice until its replay after the fill
    has decided, as the RTL does with ``has_way``.
16. A dirty victim's tag clear waits for a free write-back entry and reserves it,
    so no copy-out finds the entry taken (``evict_ready``, ``evict_reserve``).

Pipeline model against the RTL
------------------------------

We read ``l1d_pipeline``, ``l1d_miss`` and the dirty flops and victim choice of
``l1d_tag_bank``, as committed with this page, against the model's rules after a
tag write, on victims, on waits and on the write-back reservation. The store buffer (``l1d_store_buffer``) was read
against the model when the model was first written and only its header has been
read since. No RTL simulation was part of this, and the model was not run with the
RTL's variants.

The model now follows the RTL after a tag write: loads of a victim in flight
answer, stores to a chosen victim wait behind its entry (``victim_ways``,
``victim_index``), requests that read before a fill wait behind the filling entry,
a victim's dirty state is settled when it is chosen, and its tag clear reserves the
write-back entry. The RTL still departs from the model here:

#. The RTL chooses the victim in S3 from the tags read in S1, leaving out ways that
   entries of the set hold (as the model does), and writes the entry one cycle later
   from its S4 register. When no way is open the request waits behind an entry of
   its set and replays. The model chooses in the same cycle as S3 from the current tags, and an
   entry with no open way stays at the choice until a way opens. Its tag clear can
   therefore be granted in the cycle of the choice and reach S1 two cycles earlier
   than in the RTL.
#. At the tag clear's S3 the RTL checks the victim's dirty flop again and drops
   the write-back entry if the flop has been cleared. No operation in the model
   clears the flop of a chosen victim, so the model uses the choice alone.
#. The victim's drain step waits until no word of the whole buffer is pending
   (``store_pending``), and the model waits only for the victim's words.
#. Both reserve the write-back entry when a dirty victim's tag clear is granted,
   but the RTL also writes the victim's object and line into it then, so its S3
   compare (``wb_match``) covers a line between tag clear and copy-out. The model
   writes the line at the copy-out and blocks such a line read through the victim's
   entry instead (rule 13). The RTL has two write-back entries and the model one.
#. The queue head is granted only when an entry is free or the head did not need
   one at its last pass (``queue_needs_entry``). The model grants it whenever a slot
   is open.
#. The victim is an empty way, else a way with a tag parity error, else the next
   open way after a rotating pointer. The model takes an empty way, else any way
   that no entry holds.
#. The buffer keeps a drained word for exactly one more cycle, which with three
   stages is the model's rule. The drain offer is staged one cycle and is not made
   in a fill's grant cycle, and drains are also forced when the buffer is crowded or
   must be emptied. The model drains in every cycle whose S1 uses no data
   macro.
#. The RTL's miss entries also wait behind an entry fetching their object's table
   entry. The pipeline model has no table cache.

Counterexamples
---------------

Every counterexample found so far came from the model itself (its properties were
written too strictly), not from a rule of the specification. They are kept here because
each one is also a bench case.

``table_refetch_after_eviction`` (messages-traffic, early version)
   The first version required that no two entries of one object exist while one is
   fetching the table. The run found this trace, which is legal and is now rule 3:

   #. load object 1 line 1, table miss, entry 0 fetches the table entry of object 1
   #. load object 0 line 0, table miss, entry 1 fetches object 0
   #. R for entry 0 installs object 1, entry 0 replays with its own table word
   #. R for entry 1 installs object 0 and evicts object 1
   #. entry 1 fetches line 0 of object 0, the fill answers the load
   #. load object 1 line 0, table miss, a new table fetch of object 1 while entry 0
      still holds its own copy

``lost_writeback_then_load`` (messages-traffic, early version)
   A load accepted before a write-back error was still checked against the value
   that the lost write carried. The model now forgets the expected value of every
   load in flight to a lost word. The bench must do the same.

   #. store 1 to object 0 line 1 (line miss, fill, line dirty)
   #. load object 0 line 1 accepted
   #. a miss of object 0 line 0 evicts line 1 into the write-back buffer
   #. the write receives SLVERR, the line is lost
   #. the load refetches line 1 and gets 0, which the bench must accept

``victim_store_in_flight`` (pipeline, early version)
   The first version counted a victim's line as held only from its drain step, so the
   newest-copy check failed on this legal trace. It is the C1 case:

   #. two ways, line 0 missing, line 2 resident in way 0
   #. a store to line 2 hits way 0 in S3 and enters the buffer one cycle before the
      miss of line 0 chooses way 0 as its victim, so the victim is dirty
   #. the tag clear runs in S1 while the store's word is still pending
   #. the word must drain into way 0 before the copy-out, and the write-back must
      carry the store

``filled_line_evicted_before_replay`` (pipeline-two-entries, early version)
   The first two-entry version released the way when the fill was written, and the
   liveness check failed. Its trace ends with entry 0 filling and entry 1 waiting
   for a way, and from there the model can only go round as below. The RTL prevents
   this with ``has_way`` (rule 15):

   #. one way, entry 0 fetches line 0 and entry 1, for line 1, finds no open way
   #. the fill of line 0 is written and the way is open again, so entry 1 chooses
      it. A tag clear goes ahead of replays, so line 0 is evicted before entry 0
      replays
   #. entry 0 replays, misses and waits for the way, and the fill of line 1 lets it
      evict line 1 in the same way, without end

``wb_read_overtakes_write`` (seeded-no-b-wait)
   #. store 1 to object 0 line 0 (ID 0), then load object 0 line 0 (ID 1)
   #. the store misses the table, entry 0 fetches object 0, then the line, and the
      fill merges the store, so line 0 of object 0 is dirty with 1 in way 1
   #. load object 1 line 0 (ID 0) misses the table, entry 0 fetches object 1, which
      evicts object 0 from the table cache
   #. the load with ID 1 now misses the table as well and takes entry 1
   #. entry 0 picks way 1 as victim, so line 0 of object 0 moves into the
      write-back buffer
   #. entry 1 gets object 0's table word, misses the line and sends its line read
      while the write-back has not been sent
   #. memory serves the read first, and the load with ID 1 returns 0 instead of 1

``done_before_b`` (seeded-early-done)
   #. load object 0 line 1, which fetches the table entry and the line into way 0
   #. store to object 0 line 1, a hit, so the line is dirty
   #. software starts a sweep of object 0, which clears way 0 into the write-back
      buffer
   #. the write-back finds the base in the table cache and sends the write
   #. the sweep reports done while the B is outstanding, and software moves the
      object and releases its old place
   #. the write lands in the released place

``second_fetch_of_a_line`` (seeded-no-line-compare)
   #. store to object 0 line 0, then load of the same word
   #. the store takes entry 0 and fetches the table entry, whose R arrives
   #. the load does not see entry 0 as a fetch of its line and takes entry 1, so two
      entries fetch one line

``store_replay_then_load`` (seeded-early-match)
   #. cycle 0 store to line 0 (a miss), cycle 1 load of the same word
   #. the store takes the only entry in S3, and the way is empty, so it sends the
      line read at once
   #. the load finds the live entry in S3 and no free one, so it goes to the replay
      queue
   #. the queue head is granted in the fill's S1 cycle, so the load reads the new
      tag and hits, but in S3 the filled entry is still live and the load goes back
      to the queue
   #. the store replays, and the load replays one cycle behind it. The store enters
      the buffer in S3 in the cycle in which the load is in S2. Matching in S3 the load
      takes the word, and matching in S1 it returns 0 instead of 1

``victim_store_after_choice`` (seeded-victim-store)
   #. a load of line 0 misses, takes the only entry, and its fill writes line 0
      clean into the one way
   #. a store to line 0 is accepted in the fill's S3 cycle. It hits, but in S3 the
      filled entry is still live, so it goes to the replay queue
   #. the load replays and answers, and a load of line 1 accepted meanwhile takes
      the freed entry in S3 and chooses the clean line 0 as its victim. Its tag
      clear is granted in the same cycle, while the queued store, granted just
      before, is in S2 with the hit it read
   #. the store reaches S3 with the tag clear in S1. With the fault it enters the
      buffer and sets the dirty flop, and the victim, clean when chosen, would be
      dropped with no write-back, taking the store with it. Without the fault the
      store goes back to the queue and, once the entry is free again, misses and
      refetches line 0

What is left out
----------------

The message model has no stage timing, no store buffer, no replay queue, no
dirty-bit array and no parity. A request is answered in the step of its lookup.
Table bounds and permissions are not modelled (every access is allowed). Relocation
is not checked with bus errors, and bus errors are not checked with relocation. The
relocation run has one request in flight.

The pipeline model has one set and no object table, so there are no table misses,
table fills or faults, and no sweep, clearing sweep, BIST or parity. Lines have one
word and stores write whole words, so byte enables, the two data halves and partial
merges in the buffer are not checked. Only the two-entry run has a request that
waits in an entry of its own behind another entry (rule 14), and it has one way.
With one way every miss evicts, and victim choice is checked only in the two-way
run, which has two requests in flight and so no C4 case.

No run has two entries and two ways together. With three lines and two requests
that size explored 7.58 M states in 400 s on one thread without finishing, and it
had found no error by then. An earlier version of the model, which took the
write-back entry only at the copy-out, stopped after 1.29 M states with
"write-back buffer taken twice", which led to the reservation at the tag clear. With the
reservation left out of the tag clear's grant by a local edit, the same size stops
with "copy-out into a write-back entry it did not reserve" (320,172 states), so that
assertion is seen to fail. Neither of these runs is part of ``make model``.

A line read is answered at the earliest in the cycle after it is sent, B
responses come at any time, and there are no AXI4 error responses. Drains happen
in every cycle that allows one, so a word that waits long and forced drains are not
covered. The RTL's variants listed above are not modelled.
