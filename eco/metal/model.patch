diff -ruN a/model/cpr_model.py b/model/cpr_model.py
--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -284,6 +284,184 @@
         )
 
 
+
+# ring node, register view and commit handshake of release 1.5
+
+RING_ID = 0xC8
+ID_ADDRESS = 0x7F
+STATUS_ADDRESSES = range(0x40, 0x4C)
+REFUSED = 0x02
+# ring_clk and clk periods in tenths of a picosecond
+RING_PERIOD = 100000
+CORE_PERIOD = 8888
+
+
+class RingNode:
+    """The ring_clk domain of cpr_top: the node, the register file and the ring side of the commit handshake.
+
+    The status registers follow the core through their own handshake, which this view leaves out, so a read
+    of them returns None. Nothing is known before the first ring reset has acted."""
+
+    def __init__(self, package):
+        self.package = package
+        self.registers = RingRegisters(package)
+        self.known = False
+        self.reset_sync = (1, 1)
+        self.in_valid = 0
+        self.in_data = 0
+        self.in_position = 0
+        self.addressed = 0
+        self.command_write = 0
+        self.command_address = 0
+        self.frame_error = 0
+        self.out_valid = 0
+        self.out_data = None
+        self.request = 0
+        self.acknowledge_sync = (0, 0)
+        self.refused = 0
+        self.hold = None
+
+    @property
+    def busy(self):
+        return int(bool(self.request or self.acknowledge_sync[1]))
+
+    @property
+    def in_reset(self):
+        return not self.reset_sync[1]
+
+    def read(self, address):
+        """Read data, mapped and writable of an address in the current cycle."""
+        if address in self.registers.values:
+            return self.registers.values[address], True, True
+        if address == ADDRESS["COMMIT"]:
+            return (self.refused << 1) | self.busy, True, True
+        if address == ID_ADDRESS:
+            return RING_ID, True, False
+        if address in STATUS_ADDRESSES:
+            return None, True, False
+        return 0, False, False
+
+    def access(self):
+        """The register access of the current cycle: (write, address, data, read data, error), or None."""
+        if not (self.in_valid and self.in_position == 2 and self.addressed):
+            return None
+        write = bool(self.command_write)
+        address = self.command_address
+        value, mapped, writable = self.read(address)
+        refused = write and address == ADDRESS["COMMIT"] and self.busy
+        error = (not mapped) or (write and not writable) or refused
+        return write, address, self.in_data, value, int(error)
+
+    def forward(self, access):
+        data = self.in_data
+        if self.in_position == 0:
+            return (data - 1) & 0xFF
+        if self.in_position == 2 and access is not None and not access[0]:
+            return access[3]
+        if self.in_position == 3 and self.addressed:
+            return data | (self.frame_error << 1) | 1
+        return data
+
+    def step(self, pin, valid, data, acknowledge):
+        """The ring_clk edge that ends a cycle, with that cycle's inputs and the core's acknowledge at the edge."""
+        access = self.access()
+        busy = self.busy
+        n = {"reset_sync": (int(bool(pin)), self.reset_sync[0])}
+
+        # the holding register has no reset and loads even in a ring reset cycle
+        commit_write = access is not None and access[0] and access[1] == ADDRESS["COMMIT"]
+        if commit_write and not busy:
+            n["hold"] = self.registers.settings()
+
+        if self.in_reset:
+            n.update(known=True, in_valid=0, in_position=0, addressed=0, command_write=0, command_address=0,
+                     frame_error=0, out_valid=0, refused=0, request=0)
+            self.registers.load(Settings.reset(self.package))
+        else:
+            n["in_valid"] = int(bool(valid))
+            if valid:
+                n["in_position"] = (self.in_position + 1) % 4 if self.in_valid else 0
+            if self.in_valid and self.in_position == 0:
+                n["addressed"] = int(self.in_data == 0)
+            if self.in_valid and self.in_position == 1:
+                n["command_write"] = self.in_data >> 7
+                n["command_address"] = self.in_data & 0x7F
+            n["out_valid"] = self.in_valid
+            if access is not None:
+                write, address, value = access[:3]
+                n["frame_error"] = access[4]
+                if write and address in self.registers.values:
+                    self.registers.write(address, value)
+                if commit_write:
+                    n["refused"] = busy
+                    if not busy:
+                        n["request"] = 1
+            if "request" not in n and self.acknowledge_sync[1]:
+                n["request"] = 0
+        if valid:
+            n["in_data"] = data & 0xFF
+        if self.in_valid:
+            forwarded = self.forward(access)
+            n["out_data"] = forwarded
+        n["acknowledge_sync"] = (int(bool(acknowledge)), self.acknowledge_sync[0])
+        self.__dict__.update(n)
+        return access
+
+
+class CommitTake:
+    """The core side of the commit handshake, behind the core's reset synchronizer."""
+
+    def __init__(self, request=0):
+        self.reset_sync = (0, 0)
+        self.request_sync = (request, request)
+        self.acknowledge = 0
+
+    def step(self, rst_n, request):
+        """The clk edge that ends a cycle; returns whether the core takes the holding register in that cycle."""
+        reset = not self.reset_sync[1]
+        take = bool(self.request_sync[1] and not self.acknowledge and not reset)
+        self.reset_sync = (int(bool(rst_n)), self.reset_sync[0])
+        self.acknowledge = 0 if reset else self.request_sync[1]
+        self.request_sync = (int(bool(request)), self.request_sync[0])
+        return take
+
+
+def run_ring(package, ring_inputs, core_rst_n, ring_start):
+    """Runs the ring inputs (pin, valid, data per ring cycle) against a core whose rst_n is given per cycle.
+
+    Ring cycle 0 starts ring_start (tenths of a ps) after core cycle 0, and the core is in reset before its
+    cycle 0. Edges of both clocks at one instant sample each other's old values. Returns, per ring cycle, the
+    outputs (known, out_valid, out_data) and the access with busy and REFUSED as they stand in that cycle, and
+    the takes as {core cycle: settings}."""
+    node = RingNode(package)
+    core = None
+    outputs, accesses, takes = [], [], {}
+    ring_index = core_index = 0
+    while ring_index < len(ring_inputs) or core_index < len(core_rst_n):
+        ring_time = ring_start + (ring_index + 1) * RING_PERIOD
+        core_time = (core_index + 1) * CORE_PERIOD
+        ring_edge = ring_index < len(ring_inputs) and (core_index >= len(core_rst_n) or ring_time <= core_time)
+        core_edge = core_index < len(core_rst_n) and (ring_index >= len(ring_inputs) or core_time <= ring_time)
+        if core is None and (core_edge or ring_time >= 0):
+            assert node.known, "the ring reset must act before core cycle 0"
+            core = CommitTake(node.request)
+        request = node.request
+        acknowledge = 0 if core is None else core.acknowledge
+        if ring_edge:
+            known = node.known
+            outputs.append((known, node.out_valid, node.out_data))
+            state = (node.busy, node.refused)
+            access = node.step(*ring_inputs[ring_index], acknowledge)
+            accesses.append((access if known else None, state))
+            ring_index += 1
+        if core_edge:
+            if core.step(core_rst_n[core_index], request):
+                assert node.hold is not None, "a take of an unloaded holding register"
+                takes[core_index] = node.hold
+            core_index += 1
+    return outputs, accesses, takes
+
+
 # tile
 
 class TilePort:
diff -ruN a/model/cpr_stimulus.py b/model/cpr_stimulus.py
--- a/model/cpr_stimulus.py
+++ b/model/cpr_stimulus.py
@@ -737,6 +737,316 @@
 }
 
 
+
+# release 1.5 cases: ring traffic against a running core
+
+COMMIT = model.ADDRESS["COMMIT"]
+# ring cycle 0 starts 100 ns ahead of core cycle 0, so the ring reset acts while the core is held in reset
+RING_START = -1000000
+RING_RESET_LENGTH = 6
+SAFE_WINDOW = (SAFE_OFFSET - SAFE_MARGIN, SAFE_OFFSET + SAFE_MARGIN)
+
+
+def take_cycle(access, ring_start=RING_START):
+    """Core cycle that takes a COMMIT accessed in the given ring cycle, with the core running."""
+    return (ring_start + (access + 1) * model.RING_PERIOD) // model.CORE_PERIOD + 2
+
+
+def access_for_take(target, ring_start=RING_START):
+    access = (target * model.CORE_PERIOD - ring_start) // model.RING_PERIOD
+    return min(range(access - 2, access + 3), key=lambda a: (abs(take_cycle(a, ring_start) - target), a))
+
+
+def ring_cycle_after(core_cycle, ring_start=RING_START):
+    """First ring cycle that starts after core cycle core_cycle has started."""
+    return -(-(core_cycle * model.CORE_PERIOD - ring_start) // model.RING_PERIOD)
+
+
+class RingScript:
+    """Per-cycle inputs of the ring port, frame by frame, with the answer that each access must give."""
+
+    def __init__(self):
+        self.inputs = []
+        self.answers = {}
+        self.resets = []
+
+    @property
+    def cycle(self):
+        return len(self.inputs)
+
+    def idle(self, count=1, pin=1):
+        self.inputs += [(pin, 0, 0)] * count
+
+    def until(self, cycle):
+        assert cycle >= self.cycle, f"ring frames overlap at ring cycle {cycle}"
+        self.idle(cycle - self.cycle)
+
+    def frame(self, command, data=0, hop=0, error=0, value=None):
+        """A frame starting in the current cycle; returns the cycle of its access."""
+        start = self.cycle
+        self.inputs += [(1, 1, byte) for byte in (hop, command, data, 0)]
+        if hop == 0:
+            self.answers[start + 3] = (command, data, error, value)
+        return start + 3
+
+    def read(self, address, value):
+        return self.frame(address, value=value)
+
+    def write(self, address, data, error=0):
+        return self.frame(0x80 | address, data, error=error)
+
+    def commit_at(self, target, writes=(), refused_gap=None):
+        """Writes, then a COMMIT that the core takes near core cycle target, and optionally a second COMMIT
+        after refused_gap idle cycles, which is refused; returns the COMMIT's access cycle."""
+        access = access_for_take(target)
+        self.until(access - 3 - 4 * len(writes))
+        for address, value in writes:
+            self.write(address, value)
+        assert self.write(COMMIT, 1) == access
+        if refused_gap is not None:
+            self.idle(refused_gap)
+            self.write(COMMIT, 1, error=1)
+        return access
+
+    def pull_reset(self, fall, length):
+        """The ring reset pin low for length cycles from ring cycle fall, over the frames written so far.
+
+        A frame whose access comes within a cycle of the fall, or later, loses its answer."""
+        rise = fall + length
+        self.until(min(self.cycle, rise))
+        self.idle(rise - self.cycle)
+        self.inputs[fall:rise] = [(0, valid, data) for _, valid, data in self.inputs[fall:rise]]
+        self.resets.append((fall, rise))
+        self.answers = {cycle: answer for cycle, answer in self.answers.items() if cycle < fall - 1}
+        self.until(rise + 3)
+
+    def pad(self, cycles):
+        self.until(max(self.cycle, cycles))
+
+
+def metal_stream(package, seed):
+    """A core stream as config's channel, 10 kHz linewidth and 30 dB SNR, so that every gain change shows."""
+    stream = Stream(package, seed)
+    stream.ring_script = RingScript()
+    stream.ring_script.pull_reset(0, RING_RESET_LENGTH)
+    stream.reset(8)
+    stream.linewidth = 10e3
+    energy = np.mean(GRID.astype(float) ** 2) * 2
+    stream.noise = np.sqrt(energy / 10 ** (30 / 10) / 2)
+    stream.pilots = []
+    return stream
+
+
+def metal_frames(stream, count):
+    for _ in range(count):
+        stream.pilots.append(stream.cycle)
+        stream.frame()
+
+
+def metal_end(stream):
+    stream.linewidth = 0.0
+    stream.noise = 0.0
+    stream.bubble(400)
+
+
+def build_commit_refused(package, seed=31):
+    stream = metal_stream(package, seed)
+    ring = stream.ring_script
+    reset = model.Settings.reset(package)
+    pilots = stream.pilots
+    metal_frames(stream, 40)
+    metal_end(stream)
+
+    # first access after the ring reset
+    ring.read(model.ID_ADDRESS, model.RING_ID)
+    ring.read(COMMIT, 0x00)
+    ring.read(model.ADDRESS["KP"], reset.kp)
+
+    # a refused COMMIT in the next frame; the KP written after it stays pending
+    ring.commit_at(pilots[7] + SAFE_OFFSET, [(model.ADDRESS["KP"], 96)], refused_gap=0)
+    ring.read(COMMIT, model.REFUSED)
+    ring.read(model.ID_ADDRESS, model.RING_ID)
+    ring.write(model.ADDRESS["KP"], 24)
+    ring.read(model.ADDRESS["KP"], 24)
+    ring.read(COMMIT, model.REFUSED)
+
+    # an accepted COMMIT clears REFUSED
+    ring.commit_at(pilots[14] + SAFE_OFFSET)
+    ring.read(COMMIT, 0x01)
+    ring.read(COMMIT, 0x00)
+
+    # one idle cycle after a COMMIT's frame is the last cycle of its flight
+    ring.commit_at(pilots[21] + SAFE_OFFSET, [(model.ADDRESS["KP"], 64)], refused_gap=1)
+    ring.read(COMMIT, model.REFUSED)
+
+    # two idle cycles take the COMMIT behind it, which the core applies at the next pilot
+    first = ring.commit_at(pilots[28] + 26, [(model.ADDRESS["KP"], 40)])
+    ring.idle(2)
+    assert ring.write(COMMIT, 1) == first + 6
+    ring.read(COMMIT, 0x01)
+    ring.read(COMMIT, 0x00)
+    ring.read(model.ID_ADDRESS, model.RING_ID)
+    return stream
+
+
+def core_reset_in_traffic(stream, length=4):
+    """A core reset in mid-traffic, with valid beats in every cycle and a pilot in the fourth cycle after it."""
+    package = stream.package
+    for _ in range(length):
+        data_i, data_q = stream.channel(*qam_symbols(stream.rng, package.SYMBOLS))
+        stream._append(0, 1, 0, data_i, data_q, None)
+    stream.last_reset = stream.cycle
+    for _ in range(3):
+        stream.random_beat()
+    return stream.cycle
+
+
+def build_refused_resets(package, seed=32):
+    stream = metal_stream(package, seed)
+    ring = stream.ring_script
+    reset = model.Settings.reset(package)
+    pilots = stream.pilots
+    kp = model.ADDRESS["KP"]
+    ki = model.ADDRESS["KI"]
+    metal_frames(stream, 20)
+    stream.core_rise = core_reset_in_traffic(stream)
+    metal_frames(stream, 8)
+    start = stream.cycle
+    stream.reset(160)
+    stream.held_rise = start + 160
+    metal_frames(stream, 12)
+    metal_end(stream)
+
+    ring.read(model.ID_ADDRESS, model.RING_ID)
+    ring.read(COMMIT, 0x00)
+
+    # a refusal, then the ring reset alone in mid-traffic: the reset copies come back, REFUSED clears and
+    # the core keeps the KP it was sent
+    ring.commit_at(pilots[5] + SAFE_OFFSET, [(kp, 96)], refused_gap=0)
+    ring.read(COMMIT, model.REFUSED)
+    ring.write(ki, 40)
+    ring.read(ki, 40)
+    ring.frame(0x80 | kp, 0x11, hop=3)
+    fall = ring.cycle + 1
+    ring.write(kp, 0x55)
+    ring.inputs.append((1, 1, 0))
+    ring.pull_reset(fall, 4)
+    ring.read(COMMIT, 0x00)
+    ring.read(kp, reset.kp)
+    ring.read(ki, reset.ki)
+    ring.read(model.ID_ADDRESS, model.RING_ID)
+
+    # a refusal, then the core reset alone: REFUSED stays
+    ring.commit_at(pilots[16] + SAFE_OFFSET, [(kp, 24)], refused_gap=0)
+    ring.read(COMMIT, model.REFUSED)
+    ring.until(ring_cycle_after(stream.core_rise - 3))
+    ring.read(COMMIT, model.REFUSED)
+    ring.read(model.ID_ADDRESS, model.RING_ID)
+
+    # a COMMIT held in flight by a long core reset: a COMMIT behind it is refused while it is still in flight
+    held = ring.commit_at(start + 30, [(kp, 72)], refused_gap=0)
+    ring.read(COMMIT, 0x01 | model.REFUSED)
+    assert ring.cycle + 3 < ring_cycle_after(stream.held_rise), "the read must come while the core is in reset"
+    ring.until(ring_cycle_after(stream.held_rise + 120))
+    ring.read(COMMIT, model.REFUSED)
+    ring.read(kp, 72)
+    ring.read(model.ID_ADDRESS, model.RING_ID)
+    stream.held_access = held
+    return stream
+
+
+METAL_CASES = {
+    "commit_refused": build_commit_refused,
+    "refused_resets": build_refused_resets,
+}
+
+
+def ring_expect(outputs, resets):
+    """Expected ring outputs; a byte that entered within two cycles of a reset pin's fall may or may not leave."""
+    uncertain = set()
+    for fall, _ in resets:
+        uncertain.update(range(fall - 2 + 2, fall + 2 + 2))
+    lines = []
+    for cycle, (known, valid, data) in enumerate(outputs):
+        known = known and cycle not in uncertain and not (valid and data is None)
+        valid = valid if known else 0
+        data = data if known and valid else 0
+        lines.append(f"{(int(known) << 9) | (valid << 8) | data:03x}")
+    return lines
+
+
+def check_ring_script(name, script, accesses):
+    for cycle, (command, data, error, value) in script.answers.items():
+        access, _ = accesses[cycle]
+        assert access is not None, f"{name}: no access in ring cycle {cycle}"
+        write, address, _, read_value, got_error = access
+        assert (write, address) == (bool(command & 0x80), command & 0x7F), f"{name}: ring cycle {cycle}"
+        assert got_error == error, f"{name}: ring cycle {cycle}, error bit {got_error}, intended {error}"
+        if not write and value is not None:
+            assert read_value == value, f"{name}: ring cycle {cycle} reads {read_value}, intended {value}"
+    for fall, rise in script.resets:
+        for cycle in range(rise, min(rise + 3, script.cycle)):
+            assert not script.inputs[cycle][1], f"{name}: ring byte in cycle {cycle}, too early after the reset"
+
+
+def metal_commits(stream, takes):
+    """Commits by take, with the ring writes since the previous accepted COMMIT and a margin within the
+    safe window of the pilot before it (none for a commit that a core reset holds)."""
+    script = stream.ring_script
+    writes, taken = [], []
+    falls = sorted(fall for fall, _ in script.resets)
+    for cycle in sorted(script.answers):
+        command, data, error, _ = script.answers[cycle]
+        while falls and falls[0] <= cycle:
+            falls.pop(0)
+            writes = []
+        if command & 0x80 and not error:
+            writes.append((command & 0x7F, data))
+            if command & 0x7F == COMMIT:
+                taken.append(writes)
+                writes = []
+    assert len(taken) == len(takes), "every accepted COMMIT is taken once"
+    stream.commits, stream.margins = [], []
+    for (cycle, settings), commit_writes in zip(sorted(takes.items()), taken):
+        pilot = max([p for p in stream.pilots if p <= cycle], default=None)
+        offset = cycle - pilot if pilot is not None else None
+        if offset is not None and SAFE_WINDOW[0] <= offset <= SAFE_WINDOW[1]:
+            margin = min(offset - SAFE_WINDOW[0], SAFE_WINDOW[1] - offset)
+            assert margin >= 2, f"commit at cycle {cycle} too near the edge of its window"
+        else:
+            assert stream.rst_n[cycle - 3] == 0, f"commit at cycle {cycle} outside a safe window"
+            margin = 0
+        stream.commits.append((cycle, commit_writes, settings))
+        stream.margins.append(margin)
+
+
+def write_metal_case(folder, name, stream, check_window=True):
+    script = stream.ring_script
+    script.pad(script.cycle + 8)
+    outputs, accesses, takes = model.run_ring(stream.package, script.inputs, stream.rst_n, RING_START)
+    check_ring_script(name, script, accesses)
+    metal_commits(stream, takes)
+    assert (RING_START + script.cycle * model.RING_PERIOD) // model.CORE_PERIOD < stream.cycle - 300, \
+        f"{name}: the ring traffic must end before the case's last 300 cycles"
+
+    # every phase of the clocks within half a core cycle of the nominal one gives the same ring outputs
+    # and the same sets, each taken within a cycle of its nominal take
+    expect = ring_expect(outputs, script.resets)
+    if check_window:
+        for shift in range(-model.CORE_PERIOD // 2, model.CORE_PERIOD // 2 + 1, model.CORE_PERIOD // 8):
+            moved_outputs, _, moved_takes = model.run_ring(stream.package, script.inputs, stream.rst_n, RING_START + shift)
+            assert ring_expect(moved_outputs, script.resets) == expect, f"{name}: ring outputs move with the clock phase"
+            assert [s for _, s in sorted(moved_takes.items())] == [s for _, s in sorted(takes.items())]
+            for moved, nominal in zip(sorted(moved_takes), sorted(takes)):
+                assert abs(moved - nominal) <= 1, f"{name}: take moves by more than a cycle with the clock phase"
+
+    meta = write_top_case(folder, name, stream, check_window,
+                          extra={"ring_cycles": script.cycle, "ring_start_ps": RING_START // 10})
+    write_lines(folder / "ring.hex", [f"{(pin << 9) | (valid << 8) | data:03x}" for pin, valid, data in script.inputs])
+    write_lines(folder / "ring_expect.hex", expect)
+    return meta
+
+
 # tile case
 
 def tile_fields(package):
@@ -882,7 +1192,7 @@
     return lines
 
 
-def write_top_case(folder, name, stream, check_window=True):
+def write_top_case(folder, name, stream, check_window=True, extra=None):
     folder.mkdir(parents=True, exist_ok=True)
     history = []
     top, flags, out_i, out_q = simulate(stream, probe=lambda cycle, top: history.append(top.status()))
@@ -920,6 +1230,7 @@
         meta["sustained_last"] = stream.sustained_end - 1
         meta["sustained_symbol_errors"] = errors
         meta["sustained_symbols"] = symbols
+    meta.update(extra or {})
     write_lines(folder / "meta.txt", [f"{key} {value}" for key, value in meta.items()])
     return meta
 
@@ -949,8 +1260,13 @@
     parser.add_argument("--no-window-check", action="store_true", help="skip the reruns with shifted commits")
     args = parser.parse_args(argv)
     package = model.Package(args.package)
-    names = args.case or list(TOP_CASES) + list(ECO_CASES)
+    names = args.case or list(TOP_CASES) + list(ECO_CASES) + list(METAL_CASES)
     for name in names:
+        if name in METAL_CASES:
+            stream = METAL_CASES[name](package)
+            meta = write_metal_case(args.out / "metal" / name, name, stream, not args.no_window_check)
+            print(f"metal/{name}: {meta['cycles']} cycles, {meta['ring_cycles']} ring cycles")
+            continue
         folder = "eco" if name in ECO_CASES else "top"
         stream = {**TOP_CASES, **ECO_CASES}[name](package)
         meta = write_top_case(args.out / folder / name, name, stream, not args.no_window_check)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -408,3 +408,119 @@
     _, other_flags, other_i, other_q = stimulus.simulate(stream)
     differ = (out_i != other_i).any(axis=1) | (out_q != other_q).any(axis=1) | (flags != other_flags).any(axis=1)
     assert differ.sum() > 1000
+
+
+# ring register view of release 1.5
+
+def ring_run(build, rst_n=None, core_cycles=1200):
+    """Runs a ring script after the ring reset against a core that leaves reset at cycle 8."""
+    script = stimulus.RingScript()
+    script.pull_reset(0, 6)
+    build(script)
+    script.pad(script.cycle + 8)
+    rst_n = rst_n or [0] * 8 + [1] * (core_cycles - 8)
+    return script, model.run_ring(PACKAGE, script.inputs, rst_n, stimulus.RING_START)
+
+
+def answers(script, accesses):
+    return {cycle: accesses[cycle][0] for cycle in script.answers}
+
+
+def test_id_reads_c8_and_matches_the_package():
+    assert model.RING_ID == 0xC8
+    assert PACKAGE.RING_ID == model.RING_ID
+
+    script, (outputs, accesses, _) = ring_run(lambda script: script.read(model.ID_ADDRESS, None))
+    cycle = min(script.answers)
+    access = accesses[cycle][0]
+    assert access[3] == 0xC8 and access[4] == 0
+    assert outputs[cycle + 1][1:] == (1, 0xC8)
+
+
+@pytest.mark.parametrize("gap, refused", [(0, True), (1, True), (2, False), (3, False)])
+def test_commit_in_flight_for_five_ring_cycles(gap, refused):
+    def build(script):
+        script.until(20)
+        first = script.write(stimulus.COMMIT, 1)
+        script.idle(gap)
+        second = script.write(stimulus.COMMIT, 1)
+        assert second - first == 4 + gap
+        script.read(stimulus.COMMIT, None)
+
+    script, (_, accesses, takes) = ring_run(build)
+    first, second, read = sorted(script.answers)
+    assert accesses[first][0][4] == 0
+    assert accesses[second][0][4] == int(refused)
+    assert accesses[read][0][3] == (model.REFUSED if refused else 0x01)
+    assert len(takes) == (1 if refused else 2)
+
+
+def test_refused_is_cleared_by_an_accepted_commit_and_the_ring_reset():
+    def build(script):
+        script.until(20)
+        script.write(stimulus.COMMIT, 1)
+        script.write(stimulus.COMMIT, 1, error=1)
+        script.read(stimulus.COMMIT, model.REFUSED)
+        script.write(stimulus.COMMIT, 1)
+        script.read(stimulus.COMMIT, 0x01)
+        script.read(stimulus.COMMIT, 0x00)
+        script.write(stimulus.COMMIT, 1)
+        script.write(stimulus.COMMIT, 1, error=1)
+        script.idle(4)
+        script.read(stimulus.COMMIT, model.REFUSED)
+        script.pull_reset(script.cycle, 4)
+        script.read(stimulus.COMMIT, 0x00)
+
+    script, (_, accesses, takes) = ring_run(build)
+    stimulus.check_ring_script("refused", script, accesses)
+    assert len(takes) == 3
+
+
+def test_core_reset_keeps_refused_and_holds_the_commit_in_flight():
+    rst_n = [0] * 8 + [1] * 200 + [0] * 160 + [1] * 300
+
+    def build(script):
+        script.until(stimulus.ring_cycle_after(60))
+        script.write(stimulus.COMMIT, 1)
+        script.write(stimulus.COMMIT, 1, error=1)
+        script.until(stimulus.ring_cycle_after(220))
+        script.write(stimulus.COMMIT, 1)
+        script.write(stimulus.COMMIT, 1, error=1)
+        script.read(stimulus.COMMIT, 0x01 | model.REFUSED)
+        script.until(stimulus.ring_cycle_after(420))
+        script.read(stimulus.COMMIT, model.REFUSED)
+
+    script, (_, accesses, takes) = ring_run(build, rst_n)
+    stimulus.check_ring_script("core reset", script, accesses)
+    held = sorted(takes)[1]
+    assert held == 208 + 160 + 2
+
+
+def test_take_cycle_matches_the_handshake():
+    def build(script):
+        script.until(30)
+        for _ in range(8):
+            script.write(stimulus.COMMIT, 1)
+            script.idle(3)
+
+    script, (_, _, takes) = ring_run(build)
+    accepted = sorted(script.answers)
+    assert sorted(takes) == [stimulus.take_cycle(cycle) for cycle in accepted]
+
+
+def test_ring_script_check_fails_on_a_wrong_answer():
+    def build(script):
+        script.read(stimulus.COMMIT, model.REFUSED)
+
+    script, (_, accesses, _) = ring_run(build)
+    with pytest.raises(AssertionError):
+        stimulus.check_ring_script("wrong", script, accesses)
+
+
+@pytest.mark.parametrize("name", sorted(stimulus.METAL_CASES))
+def test_metal_case_matches_its_committed_case(name, tmp_path):
+    stream = stimulus.METAL_CASES[name](PACKAGE)
+    stimulus.write_metal_case(tmp_path, name, stream)
+    committed = Path(__file__).resolve().parent.parent / "tests" / "cases" / "metal" / name
+    for file in ("stim.hex", "expect.hex", "commits.txt", "meta.txt", "ring.hex", "ring_expect.hex"):
+        assert (tmp_path / file).read_text() == (committed / file).read_text(), file
