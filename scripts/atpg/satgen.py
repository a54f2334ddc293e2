from pysat.solvers import Solver

from model import SRC, CONST0, CONST1, XSRC, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR

TRUE = 1
FALSE = -1


class Encoder:
    def __init__(self):
        self.count = 1
        self.clauses = [[TRUE]]

    def new(self):
        self.count += 1
        return self.count

    def conjunction(self, literals):
        kept = []
        seen = set()
        for literal in literals:
            if literal == FALSE:
                return FALSE
            if literal == TRUE or literal in seen:
                continue
            if -literal in seen:
                return FALSE
            seen.add(literal)
            kept.append(literal)
        if not kept:
            return TRUE
        if len(kept) == 1:
            return kept[0]
        output = self.new()
        clauses = self.clauses
        for literal in kept:
            clauses.append([-output, literal])
        clauses.append([output] + [-literal for literal in kept])
        return output

    def disjunction(self, literals):
        return -self.conjunction([-literal for literal in literals])

    def exclusive(self, first, second):
        if first in (TRUE, FALSE) or second in (TRUE, FALSE):
            if first in (TRUE, FALSE):
                first, second = second, first
            return -first if second == TRUE else first
        if first == second:
            return FALSE
        if first == -second:
            return TRUE
        output = self.new()
        self.clauses += [[-output, first, second], [-output, -first, -second],
                         [output, -first, second], [output, first, -second]]
        return output


class Generator:
    """SAT-based test generation on the cone of one fault."""

    def __init__(self, model, constants, fanout_start, fanout, solver="glucose4", budget=20000, observed=None):
        self.types = model.types.tolist()
        self.level = model.level.tolist()
        start = model.fanin_start.tolist()
        fanin = model.fanin.tolist()
        self.fanins = [fanin[start[node]:start[node + 1]] for node in range(len(self.types))]
        out_start = fanout_start.tolist()
        out = fanout.tolist()
        self.fanouts = [out[out_start[node]:out_start[node + 1]] for node in range(len(self.types))]
        self.constants = constants          # per scan_en value
        self.source_index = model.source_index.tolist()
        self.obs_domain = {}
        for node, domain in zip(model.obs_node.tolist(), model.obs_domain.tolist()):
            self.obs_domain[node] = domain
        if observed is not None:
            self.obs_domain = {node: -1 for node in observed}
        self.solver = solver
        self.budget = budget

    def cone(self, site, constants, nearest=False, clock=None):
        fanouts = self.fanouts
        forward = {site}
        stack = [site]
        while stack:
            node = stack.pop()
            for target in fanouts[node]:
                if target not in forward:
                    forward.add(target)
                    stack.append(target)
        observed = [node for node in forward if node in self.obs_domain
                    and (clock is None or self.obs_domain[node] in (-1, clock))]
        fanins = self.fanins
        if nearest and len(observed) > 1:
            # the closest observation point only, to keep the care bits few
            target = min(observed, key=lambda node: (self.level[node], node))
            observed = [target]
            kept = {target}
            stack = [target]
            while stack:
                node = stack.pop()
                for source in fanins[node]:
                    if source in forward and source not in kept:
                        kept.add(source)
                        stack.append(source)
            forward = kept
        backward = set()
        stack = []
        for node in forward:
            for source in fanins[node]:
                if source not in forward and source not in backward:
                    backward.add(source)
                    stack.append(source)
        while stack:
            node = stack.pop()
            if constants[node] != 2:
                continue
            for source in fanins[node]:
                if source not in backward:
                    backward.add(source)
                    stack.append(source)
        return forward, backward, observed

    # BINARY ENCODING
    def gate(self, encoder, kind, inputs):
        if kind == BUF:
            return inputs[0]
        if kind == NOT:
            return -inputs[0]
        if kind == AND:
            return encoder.conjunction(inputs)
        if kind == NAND:
            return -encoder.conjunction(inputs)
        if kind == OR:
            return encoder.disjunction(inputs)
        if kind == NOR:
            return -encoder.disjunction(inputs)
        result = inputs[0]
        for literal in inputs[1:]:
            result = encoder.exclusive(result, literal)
        return -result if kind == XNOR else result

    # DUAL-RAIL ENCODING, exactly the three-valued simulation
    def gate3(self, encoder, kind, inputs):
        if kind == BUF:
            return inputs[0]
        if kind == NOT:
            return (inputs[0][1], inputs[0][0])
        if kind in (AND, NAND):
            result = (encoder.conjunction([one for one, _ in inputs]), encoder.disjunction([zero for _, zero in inputs]))
            return result if kind == AND else (result[1], result[0])
        if kind in (OR, NOR):
            result = (encoder.disjunction([one for one, _ in inputs]), encoder.conjunction([zero for _, zero in inputs]))
            return result if kind == OR else (result[1], result[0])
        one, zero = inputs[0]
        for other_one, other_zero in inputs[1:]:
            one, zero = (encoder.disjunction([encoder.conjunction([one, other_zero]), encoder.conjunction([zero, other_one])]),
                         encoder.disjunction([encoder.conjunction([one, other_one]), encoder.conjunction([zero, other_zero])]))
        return (zero, one) if kind == XNOR else (one, zero)

    def generate(self, site, stuck, exact=False, clock=None, enable=0, nearest=False, cube=None, justify=True):
        """Returns ('test', {source: bit}, clock), ('untestable',) or ('aborted',); under a cube
        of fixed sources 'untestable' only means that the fault does not fit the cube."""
        types = self.types
        fanins = self.fanins
        constants = self.constants[enable]
        forward, backward, observed = self.cone(site, constants, nearest, clock)
        if not observed:
            return ("untestable",)
        encoder = Encoder()
        good = {}
        sources = {}
        for node in sorted(backward | forward):
            value = constants[node]
            kind = types[node]
            if value != 2:
                good[node] = (TRUE if value else FALSE) if not exact else ((TRUE, FALSE) if value else (FALSE, TRUE))
                continue
            if kind == SRC:
                variable = encoder.new()
                sources[node] = variable
                good[node] = variable if not exact else (variable, -variable)
            elif kind == XSRC:
                good[node] = encoder.new() if not exact else (FALSE, FALSE)
            elif exact:
                good[node] = self.gate3(encoder, kind, [good[source] for source in fanins[node]])
            else:
                good[node] = self.gate(encoder, kind, [good[source] for source in fanins[node]])
        faulty = {}
        stuck_literal = TRUE if stuck else FALSE
        faulty[site] = stuck_literal if not exact else ((TRUE, FALSE) if stuck else (FALSE, TRUE))
        for node in sorted(forward):
            if node == site:
                continue
            inputs = [faulty.get(source, good.get(source)) for source in fanins[node]]
            if exact:
                faulty[node] = self.gate3(encoder, types[node], inputs)
            else:
                faulty[node] = self.gate(encoder, types[node], inputs)

        # detection at an observation point of the captured domain
        ring = encoder.new()
        terms = []
        for node in observed:
            if exact:
                (good_one, good_zero), (faulty_one, faulty_zero) = good[node], faulty[node]
                difference = encoder.disjunction([encoder.conjunction([good_one, faulty_zero]),
                                                  encoder.conjunction([good_zero, faulty_one])])
            else:
                difference = encoder.exclusive(good[node], faulty[node])
            if difference == FALSE:
                continue
            domain = self.obs_domain[node]
            if domain < 0:
                terms.append(difference)
            else:
                terms.append(encoder.conjunction([difference, ring if domain == 1 else -ring]))
        terms = [term for term in terms if term != FALSE]
        if not terms:
            return ("untestable",)
        encoder.clauses.append(terms)
        if clock is not None:
            encoder.clauses.append([ring if clock else -ring])
        assumptions = []
        if cube:
            index = self.source_index
            for node, variable in sources.items():
                value = cube.get(index[node])
                if value is not None:
                    assumptions.append(variable if value else -variable)

        with Solver(name=self.solver, bootstrap_with=encoder.clauses) as solver:
            if self.budget:
                solver.conf_budget(self.budget)
                result = solver.solve_limited(assumptions=assumptions)
            else:
                result = solver.solve(assumptions=assumptions)
            if result is None:
                return ("aborted",)
            if not result:
                return ("untestable",)
            model = solver.get_model()
        if not justify:
            return ("test",)
        assignment = self.care_bits(site, stuck, model, good, faulty, observed, constants, ring, exact)
        return ("test", assignment, 1 if ring <= len(model) and model[ring - 1] > 0 else 0)

    def care_bits(self, site, stuck, model, good, faulty, observed, constants, ring, exact=False):
        """Justifies the detection backwards through the solution and keeps only the sources
        it needs, so that tests merge well and the rest can be filled."""
        def binary(literal):
            if literal == TRUE:
                return 1
            if literal == FALSE:
                return 0
            bit = 1 if abs(literal) <= len(model) and model[abs(literal) - 1] > 0 else 0
            return bit if literal > 0 else 1 - bit

        def value(literal):
            if not exact:
                return binary(literal)
            if binary(literal[0]):
                return 1
            return 0 if binary(literal[1]) else 2

        clock = 1 if ring <= len(model) and model[ring - 1] > 0 else 0
        detecting = [node for node in observed if value(good[node]) != value(faulty[node])
                     and 2 not in (value(good[node]), value(faulty[node])) and self.obs_domain[node] in (-1, clock)]
        target = min(detecting, key=lambda node: (self.level[node], node))
        types = self.types
        fanins = self.fanins
        level = self.level
        care = {}
        seen = set()
        stack = [(target, 1), (target, 0), (site, 0)]
        while stack:
            node, in_faulty = stack.pop()
            if in_faulty and node not in faulty:
                in_faulty = 0
            if in_faulty and node == site:
                continue
            key = (node, in_faulty)
            if key in seen:
                continue
            seen.add(key)
            if constants[node] != 2 and not in_faulty:
                continue
            kind = types[node]
            literal = faulty[node] if in_faulty else good[node]
            if kind == SRC:
                care[self.source_index[node]] = value(literal)
                continue
            if kind == XSRC:
                continue
            inputs = fanins[node]
            if kind in (BUF, NOT, XOR, XNOR):
                stack.extend((source, in_faulty) for source in inputs)
                continue
            output = value(literal)
            if kind in (NAND, NOR) and output != 2:
                output = 1 - output
            controlling = 0 if kind in (AND, NAND) else 1
            if output != controlling:
                stack.extend((source, in_faulty) for source in inputs)
                continue
            choices = []
            for source in inputs:
                source_faulty = in_faulty and source in faulty
                source_literal = faulty[source] if source_faulty else good[source]
                if value(source_literal) == controlling:
                    choices.append((0 if (source, int(source_faulty)) in seen else 1,
                                    0 if constants[source] != 2 and not source_faulty else 1, level[source], source))
            choice = min(choices)[3]
            stack.append((choice, in_faulty))
        return care

    def primary(self, site, stuck, exact=False):
        """A test for one fault from scratch: the nearest observation point, then every one,
        then a capture with scan_en = 1; ('untestable',) proves that none exists."""
        result = self.generate(site, stuck, exact=exact, nearest=True)
        if result[0] == "test":
            return result + (0,)
        result = self.generate(site, stuck, exact=exact)
        if result[0] == "test":
            return result + (0,)
        aborted = result[0] == "aborted"
        result = self.generate(site, stuck, exact=exact, enable=1)
        if result[0] == "test":
            return result + (1,)
        if aborted or result[0] == "aborted":
            return ("aborted",)
        return ("untestable",)
