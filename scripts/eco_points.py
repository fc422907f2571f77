"""Rectification at the points that the changed RTL keeps.

The changed RTL marks the nets at which it alters the base logic with
(* keep *), so its netlist carries them by name while the base synthesis has
no net of that name. For each such point this module finds, by function, the
control register and the base function that the point replaces: a point p
with p = c ? v : x (v a constant, c a register, x a base function) is built
as one gate on each base net of x and c, and a point p = c ? y : x (y a base
function too) as one AO22 on each base net of x. The loads of x's nets move
to the gates where that brings the base's endpoints closer to the changed
netlist's. For a constant point, base nets that compute x only as far as
their loads observe it (near x, implying x, or x with one select held) are
taken as copies too. The decisions are taken on the simulation words of the
shared graph; the whole netlist is proved afterwards by the equivalence
checker."""

import copy
import re
from collections import defaultdict

GENERATED = re.compile(r"^(.*\.)?(_\d+_|net\d+|_\w*\$\w*)(\[\d+\])?$")

# Cells of the points' gates: a copy held at 0 or 1 while the control holds,
# strong enough for the loads of a base net, which timing repair then sizes
GATE_AND = "AND2x4_ASAP7_75t_L"
GATE_OR = "OR2x4_ASAP7_75t_L"
INVERTER = "INVx2_ASAP7_75t_L"
# The gate of a point that selects between two base functions
GATE_MUX = "AO22x1_ASAP7_75t_L"

# A base net counts as a near copy of a point's base function when it differs
# in at most one word in this many
NEAR_FRACTION = 64

# The registers of a point's base function that hold the words it selects
# among; every other register of its cone is taken as a select, and the base
# nets that equal the function with one select held count as copies too
STORED_WORDS = ("slot_flags_q",)


def popcount(value):
    return bin(value).count("1")


def log(text):
    print(f"eco_patch: points: {text}", flush=True)


def find_points(eco, eco_netlist, synth, base_nodes):
    """Named nets of the changed netlist that the base synthesis does not
    have: the points that the changed RTL keeps."""
    ports = set(eco_netlist.inputs) | set(eco_netlist.outputs)
    points = []
    for net, node in sorted(eco.node_of.items()):
        if net in ports or net in synth.node_of or net.startswith("1'b") or GENERATED.match(net):
            continue
        driver = eco.driver.get(net)
        if driver is None:
            continue
        cell = eco.cell(eco_netlist.instances[driver[0]][0])
        if cell.sequential or cell.macro:
            continue
        points.append((net, node))
    return points


def cone_nodes(graph, root, limit):
    seen = set()
    stack = [root]
    while stack:
        node = stack.pop()
        if node in seen:
            continue
        seen.add(node)
        if len(seen) > limit:
            return None
        kind = graph.nodes[node]
        if kind[0] == "gate":
            stack.extend(kind[3])
    return seen


def cofactor(graph, trees, cone, root, variable, value, evaluate, parse_function):
    """Words of the root with one free variable held at a constant."""
    words = {variable: value}
    for node in sorted(cone):
        if node == variable:
            continue
        kind = graph.nodes[node]
        if kind[0] != "gate":
            continue
        _, function, pins, inputs = kind
        if not any(item in words for item in inputs):
            continue
        tree = trees.get(function)
        if tree is None:
            tree = trees[function] = parse_function(function)
        values = {pin: words.get(item, graph.signature[item]) for pin, item in zip(pins, inputs)}
        words[node] = evaluate(tree, values, graph.mask)
    return words.get(root, graph.signature[root])


def rectify(arguments, graph, base, eco, synth, base_netlist, eco_netlist, base_nodes, ignored,
            evaluate, parse_function, Rewiring, CONST0, CONST1):
    """Returns the base netlist with the points' gates and moved loads, and
    the patch lines for them, or None where the changed netlist has no point."""
    points = find_points(eco, eco_netlist, synth, base_nodes)
    if not points:
        return None
    log(f"{len(points)} named nets of the changed netlist are not in the base synthesis")
    mask = graph.mask
    trees = {}

    by_signature = defaultdict(list)
    for node in sorted(base_nodes):
        by_signature[graph.signature[node]].append(node)
    nets_of = defaultdict(list)
    for net, node in base.node_of.items():
        if net in base.clock_nets or net.startswith("1'b"):
            continue
        nets_of[node].append(net)

    def base_nets(signature):
        nets = []
        for node in by_signature.get(signature, ()):
            nets.extend(sorted(nets_of.get(node, ())))
        return nets

    def driven_first(nets):
        # The net whose driver comes earliest in the base's order of gates
        return sorted(nets, key=lambda net: base.position.get(base.driver.get(net, (None,))[0], -1))

    found = []
    levels = {}
    selected_of = {}
    for net, node in points:
        if node in base_nodes:
            log(f"{net}: equals a base function, nothing to do")
            continue
        cone = cone_nodes(graph, node, arguments.point_cone)
        if cone is None:
            raise ValueError(f"point {net}: its cone is larger than {arguments.point_cone} functions")
        variables = sorted(item for item in cone if graph.nodes[item][0] == "free"
                           and graph.nodes[item][1].startswith("reg:"))
        choice = None
        for variable in variables:
            words = (cofactor(graph, trees, cone, node, variable, 0, evaluate, parse_function),
                     cofactor(graph, trees, cone, node, variable, mask, evaluate, parse_function))
            for held in (0, 1):
                if words[held] not in (0, mask):
                    continue
                other = words[1 - held]
                nets = base_nets(other)
                if not nets:
                    continue
                # p = (c == held) ? v : x
                choice = (variable, held, 1 if words[held] == mask else 0, other, nets)
                break
            if choice is not None:
                break
        selected = None
        if choice is None:
            # p = (c == held) ? y : x, with y and x both base functions
            for variable in variables:
                words = (cofactor(graph, trees, cone, node, variable, 0, evaluate, parse_function),
                         cofactor(graph, trees, cone, node, variable, mask, evaluate, parse_function))
                for held in (0, 1):
                    if words[0] == words[1] or words[held] in (0, mask) or not base_nets(words[held]):
                        continue
                    nets = base_nets(words[1 - held])
                    if not nets:
                        continue
                    choice = (variable, held, None, words[1 - held], nets)
                    selected = words[held]
                    break
                if choice is not None:
                    break
        if choice is None:
            log(f"{net}: no register c and base functions x, y with {net} = c ? y : x or c ? constant : x; "
                f"left to the endpoints")
            continue
        variable, held, constant, other, nets = choice
        control = graph.nodes[variable][1][4:]
        # The variable is the cell's stored state, the complement of Q where
        # the flop stores !D
        register = base.registers.get(control)
        stored_complement = False
        if register is not None:
            next_state = base.cell(base_netlist.instances[register][0]).next_state
            if next_state:
                # D at 1 with the scan controls off: a stored 0 is the complement
                tree = parse_function(next_state)
                names = {name: 0 for name in re.findall(r"[A-Za-z_]\w*", next_state)}
                names["D"] = 1
                stored_complement = evaluate(tree, names, 1) == 0
        level = held ^ 1 if stored_complement else held
        if selected is None:
            log(f"{net} = ({control} == {level}) ? {constant} : x, x on {len(nets)} base nets "
                f"such as {driven_first(nets)[0]}")
        else:
            log(f"{net} = ({control} == {level}) ? y : x, y on {driven_first(base_nets(selected))[0]}, "
                f"x on {len(nets)} base nets such as {driven_first(nets)[0]}")
        found.append((net, node, variable, held, constant, other, nets))
        selected_of[len(found) - 1] = selected
        levels[net] = level

    # The loads of each point's base nets and of their complements
    rewiring = Rewiring(base, graph)
    endpoint_of = {}
    endpoints_on = defaultdict(list)
    target = {}
    for key, (node, instance, pin, net) in base.endpoints.items():
        if key not in eco.endpoints or ignored(key):
            continue
        target[key] = graph.signature[eco.endpoints[key][0]]
        endpoints_on[net].append(key)
        if instance is not None:
            endpoint_of[(instance, pin)] = key

    def endpoint_word(key, values=None, override=None):
        node, instance, pin, net = base.endpoints[key]
        if instance is not None:
            if override and (instance, pin) in override:
                return override[(instance, pin)]
            if (instance, pin) in rewiring.override:
                return rewiring.override[(instance, pin)]
        if values and net in values:
            return values[net]
        return rewiring.value[net]

    def total():
        return sum(popcount(endpoint_word(key) ^ target[key]) for key in target)

    before = total()
    before_endpoints = sum(1 for key in target if endpoint_word(key) != target[key])
    log(f"before: {before} mismatching words at {before_endpoints} endpoints")

    # Buffers and inverters between the copies of x stay, so that the loads
    # that keep x still reach it and the point's gate reads x itself
    #
    # Besides the exact copies of x and of its complement, the base may
    # compute x again where only some of x's cases reach an endpoint, as
    # synthesis may simplify a net within what its loads observe. Such a net
    # equals x on all but a few simulation words, or is x and some other
    # condition (it is 1 only where x is, in at least a quarter of x's words),
    # or the complement of either. Its loads move to a gate of
    # its own, (c == held) ? constant : the net, which equals the base while
    # the control does not hold and the point while it does; a move that does
    # not help goes back below, like any other.
    near_limit = max(1, graph.width // NEAR_FRACTION)
    signatures = list(by_signature)
    moves = []
    near_found = 0
    for index, (net, node, variable, held, constant, other, nets) in enumerate(found):
        near = {0: [other], 1: [mask ^ other]}
        if selected_of[index] is not None:
            # A mux point moves the loads of x's exact copies alone
            near[1] = []
        # A gate passes its copy's words only where the control does not hold,
        # and there the moves change no net, so nets that x's copies drive
        # may be copies as well
        downstream = set()
        other_ones = other.bit_count()
        mux_point = selected_of[index] is not None
        for signature in signatures if not mux_point else ():
            if signature in (0, mask, other, mask ^ other):
                continue
            if (signature ^ other).bit_count() <= near_limit:
                polarity = 0
            elif (signature ^ mask ^ other).bit_count() <= near_limit:
                polarity = 1
            elif signature & (mask ^ other) == 0 and 4 * signature.bit_count() >= other_ones:
                polarity = 0
            elif (mask ^ signature) & (mask ^ other) == 0 and 4 * (mask ^ signature).bit_count() >= other_ones:
                polarity = 1
            else:
                continue
            if all(item in downstream for item in base_nets(signature)):
                continue
            near[polarity].append(signature)
        # And the base nets that equal x with one register near its output
        # held at a constant: the selects of x's last gates, such as a mux
        # between two sources of which only one reaches some of x's loads
        x_node = by_signature[other][0] if by_signature.get(other) else by_signature[mask ^ other][0]
        x_cone = cone_nodes(graph, x_node, arguments.point_cone) if not mux_point else None
        # The selects: the registers of x's cone other than the stored words
        # that it selects among (the window's slot flags)
        selects = sorted(item for item in (x_cone or ()) if graph.nodes[item][0] == "free"
                         and graph.nodes[item][1].startswith("reg:") and item != variable
                         and not any(word in graph.nodes[item][1] for word in STORED_WORDS))
        x_word = graph.signature[x_node]
        for select in selects if x_cone is not None else ():
            for value in (0, mask):
                word = cofactor(graph, trees, x_cone, x_node, select, value, evaluate, parse_function)
                if word == x_word:
                    word = x_word
                    continue
                if x_word != other:
                    word = mask ^ word
                for polarity, signature in ((0, word), (1, mask ^ word)):
                    if signature in near[polarity] or signature in (0, mask):
                        continue
                    nets_of_word = [item for item in base_nets(signature) if item not in downstream]
                    if nets_of_word:
                        near[polarity].append(signature)
        near_found += len(near[0]) + len(near[1]) - (1 if mux_point else 2)
        for polarity in (0, 1):
            for signature in near[polarity][1:]:
                log(f"{net}: copy {'of the complement ' if polarity else ''}on "
                    f"{', '.join(item for item in base_nets(signature) if item not in downstream)}, "
                    f"{(signature ^ (mask ^ other if polarity else other)).bit_count()} words apart")
        copies = set()
        for signatures_of in near.values():
            for signature in signatures_of:
                copies.update(base_nets(signature))
        for polarity, signature in [(polarity, signature) for polarity in (0, 1) for signature in near[polarity]]:
            exact = signature in (other, mask ^ other)
            for load_net in base_nets(signature):
                if not exact and load_net in downstream:
                    continue
                for load, pin in base.loads.get(load_net, ()):
                    outputs = rewiring.gate_outputs.get(load, {})
                    if outputs and all(item in copies for item in outputs.values()):
                        continue
                    moves.append((load, pin, index, polarity, signature))

    def apply(load, pin, word):
        """Gives the pin a word; returns the endpoints touched."""
        if load in base.position:
            changed = rewiring.propagate(load, pin, word)
            rewiring.override[(load, pin)] = word
            rewiring.value.update(changed)
            touched = set()
            for changed_net in changed:
                touched.update(endpoints_on.get(changed_net, ()))
            return touched
        rewiring.override[(load, pin)] = word
        key = endpoint_of.get((load, pin))
        return {key} if key is not None else set()

    def trial(load, pin, word):
        """Change in (differing endpoints, mismatching words) if the pin took
        the word, with the nets it changes. Endpoints come first, since every
        endpoint that still differs is grafted whole, however few its words."""
        if load in base.position:
            changed = rewiring.propagate(load, pin, word)
            touched = set()
            for changed_net in changed:
                touched.update(endpoints_on.get(changed_net, ()))
            endpoints = 0
            words = 0
            for key in touched:
                new_word = endpoint_word(key, changed) ^ target[key]
                old_word = endpoint_word(key) ^ target[key]
                endpoints += (new_word != 0) - (old_word != 0)
                words += popcount(new_word) - popcount(old_word)
            return (endpoints, words), changed
        key = endpoint_of.get((load, pin))
        if key is None:
            return (0, 0), {}
        new_word = word ^ target[key]
        old_word = endpoint_word(key) ^ target[key]
        return ((new_word != 0) - (old_word != 0), popcount(new_word) - popcount(old_word)), {}

    # Every load moves first, since a point's bits act together on the sums
    # that read them; then each load goes back where that alone lowers the
    # number of differing endpoints, or keeps it and lowers the mismatching
    # words, twice over. A load that the base shares between a sum that wants
    # the point and one that wants x (the pending offset) stays moved when
    # more endpoints read the first.
    def moved_word(index, polarity, signature):
        """Words of the gate on a copy: the point's value while the control
        holds, the copy's own words otherwise."""
        _, _, variable, held, constant, _, _ = found[index]
        control_word = graph.signature[variable]
        holds = control_word if held else mask ^ control_word
        if selected_of[index] is not None:
            return (holds & selected_of[index]) | (signature & (mask ^ holds))
        value = constant ^ polarity
        return (holds if value else 0) | (signature & (mask ^ holds))

    log(f"{near_found} base functions within {near_limit} words of a point's base function, or that imply it, "
        f"or equal to it with one of its selects held, or the complements of these")
    unread = 0
    for load, pin, index, polarity, signature in moves:
        if load not in base.position and endpoint_of.get((load, pin)) is None:
            unread += 1
        apply(load, pin, moved_word(index, polarity, signature))
    moved_all = total()
    moved_endpoints = sum(1 for key in target if endpoint_word(key) != target[key])
    log(f"all {len(moves)} loads moved: {moved_all} mismatching words at {moved_endpoints} endpoints")
    kept = {(load, pin): True for load, pin, _, _, _ in moves}
    # The loads of the points that select between two base functions are
    # tried first, so that where a constant point already gives their sums
    # the wider gate goes back and the sums keep the base's path
    ordered = sorted(moves, key=lambda move: selected_of[move[2]] is None)
    for round_index in range(2):
        returned = 0
        for load, pin, index, polarity, signature in ordered:
            if not kept[(load, pin)]:
                continue
            delta, changed = trial(load, pin, signature)
            if delta <= (0, 0):
                apply(load, pin, signature)
                rewiring.override.pop((load, pin), None)
                kept[(load, pin)] = False
                returned += 1
        log(f"round {round_index + 1}: {returned} loads back on the base function, "
            f"{total()} mismatching words at "
            f"{sum(1 for key in target if endpoint_word(key) != target[key])} endpoints")
    after = total()
    after_endpoints = sum(1 for key in target if endpoint_word(key) != target[key])
    log(f"after: {after} mismatching words at {after_endpoints} endpoints")

    # The gates: one on each copy of x (or of its complement) whose loads
    # move, reading that copy, so that the base's buffering stays as it is and
    # a moved load sees one gate more. A copy of x gets p, a copy of !x gets
    # !p: both are the copy's word, or a constant while the control holds.
    netlist = copy.copy(base_netlist)
    netlist.instances = dict(base_netlist.instances)
    netlist.order = list(base_netlist.order)
    inserted = []
    reconnections = []
    prefix = arguments.name_prefix

    def unit_of(name):
        return name.split(".", 1)[0] if "." in name else ""

    control_net = {}

    def control_literal(signature, unit, label):
        """A base net of the control word, or a shared inverter of its complement."""
        nets = base_nets(signature)
        if nets:
            return ("base", driven_first(nets)[0])
        key = (signature, unit)
        if key not in control_net:
            plain = base_nets(mask ^ signature)
            if not plain:
                raise ValueError(f"no base net for {label} or its complement")
            name = (f"{unit}." if unit else "") + f"{prefix}pt_c{len(control_net)}"
            inserted.append((name, INVERTER, {"A": ("base", driven_first(plain)[0]), "Y": ("new", name + "_y")}))
            control_net[key] = ("new", name + "_y")
        return control_net[key]

    for index, (net, node, variable, held, constant, other, nets) in enumerate(found):
        control = graph.signature[variable]
        label = graph.nodes[variable][1]
        by_copy = defaultdict(list)
        for load, pin, item, polarity, signature in moves:
            if item == index and kept[(load, pin)]:
                by_copy[(polarity, signature)].append((load, pin))
        if not by_copy:
            log(f"{net}: no load moves, no gate")
            continue
        copy_index = 0
        for (polarity, signature), loads in sorted(by_copy.items(), key=lambda item: (item[0][0], item[0][1])):
            # The loads on each base net of this polarity: one gate per net
            on_net = defaultdict(list)
            for load, pin in loads:
                for load_net in base_nets(signature):
                    if (load, pin) in base.loads.get(load_net, ()):
                        on_net[load_net].append((load, pin))
                        break
            wanted_word = moved_word(index, polarity, signature)
            if selected_of[index] is not None:
                # g = (control variable == held) ? y : copy, as AO22
                holds = control if held else mask ^ control
                y_net = driven_first(base_nets(selected_of[index]))[0]
                for copy_net in sorted(on_net):
                    unit = unit_of(copy_net) or unit_of(on_net[copy_net][0][0])
                    on_literal = control_literal(holds, unit, label)
                    off_literal = control_literal(mask ^ holds, unit, label)
                    name = (f"{unit}." if unit else "") + f"{prefix}pt_{index}_{copy_index}"
                    copy_index += 1
                    out = ("new", name + "_y")
                    inserted.append((name, GATE_MUX, {"A1": on_literal, "A2": ("base", y_net),
                                                      "B1": off_literal, "B2": ("base", copy_net), "Y": out}))
                    a_word = graph.signature[base.node_of[copy_net]]
                    y_word = graph.signature[base.node_of[y_net]]
                    result = (holds & y_word) | ((mask ^ holds) & a_word)
                    if result != wanted_word:
                        raise ValueError(f"point {net}: the gate on {copy_net} does not give the point's words "
                                         f"({popcount(result ^ wanted_word)} differ)")
                    for load, pin in on_net[copy_net]:
                        reconnections.append((load, pin, out))
                continue
            value = constant ^ polarity
            # g = (control variable == held) ? value : copy
            if value == 0:
                master = GATE_AND
                literal_word = control if held == 0 else mask ^ control
            else:
                master = GATE_OR
                literal_word = mask ^ control if held == 0 else control
            for copy_net in sorted(on_net):
                unit = unit_of(copy_net) or unit_of(on_net[copy_net][0][0])
                c_net = control_literal(literal_word, unit, label)
                name = (f"{unit}." if unit else "") + f"{prefix}pt_{index}_{copy_index}"
                copy_index += 1
                out = ("new", name + "_y")
                inserted.append((name, master, {"A": ("base", copy_net), "B": c_net, "Y": out}))
                # The gate's words from its inputs' words must be the point's
                a_word = graph.signature[base.node_of[copy_net]]
                b_word = graph.signature[base.node_of[c_net[1]]] if c_net[0] == "base" else \
                    mask ^ graph.signature[base.node_of[inserted[[item[0] for item in inserted].index(c_net[1][:-2])][2]["A"][1]]]
                result = (a_word & b_word) if master == GATE_AND else (a_word | b_word)
                if result != wanted_word:
                    raise ValueError(f"point {net}: the gate on {copy_net} does not give the point's words "
                                     f"({popcount(result ^ wanted_word)} differ)")
                for load, pin in on_net[copy_net]:
                    reconnections.append((load, pin, out))
    for name, master, pins in inserted:
        netlist.instances[name] = (master, {pin: [source[1]] for pin, source in pins.items()})
        netlist.order.append(name)
    for load, pin, source in reconnections:
        master, pins = netlist.instances[load]
        pins = dict(pins)
        match = re.match(r"^(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = list(pins[match.group(1)])
            bits[len(bits) - 1 - int(match.group(2))] = source[1]
            pins[match.group(1)] = bits
        else:
            pins[pin] = [source[1]]
        netlist.instances[load] = (master, pins)
    log(f"{len(inserted)} cells inserted, {len(reconnections)} base pins moved to them")
    summary = dict(points=len(points), found=[(item[0], graph.nodes[item[2]][1][4:], levels[item[0]], item[4] if item[4] is not None else 'y') for item in found],
                   before=(before, before_endpoints), after=(after, after_endpoints),
                   loads=len(moves), moved=len(reconnections), unread=unread)
    return netlist, inserted, reconnections, summary
