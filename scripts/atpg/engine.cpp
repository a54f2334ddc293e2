#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <string>
#include <thread>
#include <vector>

namespace {

enum Type { SRC, CONST0, CONST1, XSRC, BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR };

typedef uint64_t Word;
const Word ALL = ~Word(0);

struct Model {
  int64_t nodes = 0, sources = 0, observed = 0, faults = 0;
  std::vector<int8_t> type;
  std::vector<int64_t> fanin_start, fanin, fanout_start, fanout;
  std::vector<int64_t> source_index, source_node, obs_node, obs_domain, obs_of;
  std::vector<int64_t> fault_node, fault_value;
  // good machine of the current block
  std::vector<Word> one, zero;
  Word valid = 0;
  Word domain_mask[2] = {0, 0};
  std::string error;
};

bool read_array(std::ifstream& in, std::vector<int64_t>& out) {
  int64_t size = 0;
  if (!in.read(reinterpret_cast<char*>(&size), 8) || size < 0) return false;
  out.resize(size);
  if (size && !in.read(reinterpret_cast<char*>(out.data()), size * 8)) return false;
  return true;
}

// GATE EVALUATION
template <typename Fetch>
inline void evaluate(const Model& m, int64_t node, Fetch fetch, Word& one, Word& zero) {
  const int64_t* in = m.fanin.data() + m.fanin_start[node];
  int64_t count = m.fanin_start[node + 1] - m.fanin_start[node];
  Word a1, a0;
  switch (m.type[node]) {
    case CONST0: one = 0; zero = ALL; return;
    case CONST1: one = ALL; zero = 0; return;
    case XSRC: one = 0; zero = 0; return;
    case SRC: one = 0; zero = 0; return;
    case BUF: fetch(in[0], one, zero); return;
    case NOT: fetch(in[0], zero, one); return;
    case AND: case NAND: {
      Word o1 = ALL, o0 = 0;
      for (int64_t k = 0; k < count; ++k) { fetch(in[k], a1, a0); o1 &= a1; o0 |= a0; }
      if (m.type[node] == AND) { one = o1; zero = o0; } else { one = o0; zero = o1; }
      return;
    }
    case OR: case NOR: {
      Word o1 = 0, o0 = ALL;
      for (int64_t k = 0; k < count; ++k) { fetch(in[k], a1, a0); o1 |= a1; o0 &= a0; }
      if (m.type[node] == OR) { one = o1; zero = o0; } else { one = o0; zero = o1; }
      return;
    }
    case XOR: case XNOR: {
      Word o1, o0;
      fetch(in[0], o1, o0);
      for (int64_t k = 1; k < count; ++k) {
        fetch(in[k], a1, a0);
        Word n1 = (o1 & a0) | (o0 & a1);
        Word n0 = (o1 & a1) | (o0 & a0);
        o1 = n1; o0 = n0;
      }
      if (m.type[node] == XOR) { one = o1; zero = o0; } else { one = o0; zero = o1; }
      return;
    }
  }
  one = 0; zero = 0;
}

void good_simulation(Model& m, const Word* source_one, const Word* source_zero) {
  auto fetch = [&m](int64_t node, Word& one, Word& zero) { one = m.one[node]; zero = m.zero[node]; };
  for (int64_t node = 0; node < m.nodes; ++node) {
    if (m.type[node] == SRC) {
      int64_t index = m.source_index[node];
      m.one[node] = source_one[index] & m.valid;
      m.zero[node] = source_zero[index] & m.valid;
    } else {
      Word one, zero;
      evaluate(m, node, fetch, one, zero);
      m.one[node] = one & m.valid;
      m.zero[node] = zero & m.valid;
    }
  }
}

// FAULT SIMULATION
struct Scratch {
  std::vector<Word> one, zero;
  std::vector<uint32_t> stamp, queued;
  std::vector<int64_t> heap;
  uint32_t epoch = 0;
  explicit Scratch(int64_t nodes) : one(nodes), zero(nodes), stamp(nodes, 0), queued(nodes, 0) {}
};

Word observe_mask(const Model& m, int64_t node) {
  int64_t obs = m.obs_of[node];
  if (obs < 0) return 0;
  int64_t domain = m.obs_domain[obs];
  return domain < 0 ? m.valid : (m.domain_mask[domain] & m.valid);
}

Word simulate_fault(const Model& m, Scratch& s, int64_t fault) {
  int64_t site = m.fault_node[fault];
  bool stuck = m.fault_value[fault] != 0;
  Word g1 = m.one[site], g0 = m.zero[site];
  Word active = (stuck ? g0 : g1) & m.valid;
  if (!active) return 0;
  if (++s.epoch == 0) {
    std::fill(s.stamp.begin(), s.stamp.end(), 0);
    std::fill(s.queued.begin(), s.queued.end(), 0);
    s.epoch = 1;
  }
  uint32_t epoch = s.epoch;
  Word f1 = stuck ? m.valid : 0, f0 = stuck ? 0 : m.valid;
  s.one[site] = f1; s.zero[site] = f0; s.stamp[site] = epoch;
  Word detected = ((g1 & f0) | (g0 & f1)) & observe_mask(m, site);
  auto push_fanouts = [&](int64_t node) {
    for (int64_t k = m.fanout_start[node]; k < m.fanout_start[node + 1]; ++k) {
      int64_t target = m.fanout[k];
      if (s.queued[target] != epoch) {
        s.queued[target] = epoch;
        s.heap.push_back(target);
        std::push_heap(s.heap.begin(), s.heap.end(), std::greater<int64_t>());
      }
    }
  };
  auto fetch = [&](int64_t node, Word& one, Word& zero) {
    if (s.stamp[node] == epoch) { one = s.one[node]; zero = s.zero[node]; }
    else { one = m.one[node]; zero = m.zero[node]; }
  };
  s.heap.clear();
  push_fanouts(site);
  while (!s.heap.empty()) {
    std::pop_heap(s.heap.begin(), s.heap.end(), std::greater<int64_t>());
    int64_t node = s.heap.back();
    s.heap.pop_back();
    if (node == site) continue;
    Word one, zero;
    evaluate(m, node, fetch, one, zero);
    one &= m.valid; zero &= m.valid;
    if (one == m.one[node] && zero == m.zero[node]) continue;
    s.one[node] = one; s.zero[node] = zero; s.stamp[node] = epoch;
    if (m.obs_of[node] >= 0)
      detected |= ((m.one[node] & zero) | (m.zero[node] & one)) & observe_mask(m, node);
    push_fanouts(node);
  }
  return detected;
}

int count_trailing(Word word) { return __builtin_ctzll(word); }

// Simulates every fault whose status is 0; a detected fault gets status 1 and
// the index (base + pattern) of the first pattern that detects it.
int64_t fault_simulation(Model& m, int8_t* status, int32_t* first, int32_t base, Word* masks, int threads) {
  std::atomic<int64_t> next(0), found(0);
  const int64_t chunk = 512;
  auto work = [&]() {
    Scratch scratch(m.nodes);
    int64_t local = 0;
    while (true) {
      int64_t start = next.fetch_add(chunk);
      if (start >= m.faults) break;
      int64_t stop = std::min(start + chunk, m.faults);
      for (int64_t fault = start; fault < stop; ++fault) {
        if (status[fault] != 0) continue;
        Word detected = simulate_fault(m, scratch, fault);
        if (masks) masks[fault] = detected;
        if (detected) {
          status[fault] = 1;
          first[fault] = base + count_trailing(detected);
          ++local;
        }
      }
    }
    found += local;
  };
  if (threads <= 1) {
    work();
  } else {
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(work);
    for (auto& thread : pool) thread.join();
  }
  return found.load();
}

uint64_t mix(uint64_t value) {
  value += 0x9e3779b97f4a7c15ULL;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ULL;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebULL;
  return value ^ (value >> 31);
}

void set_block(Model& m, int patterns, const Word* clock_ring) {
  m.valid = patterns >= 64 ? ALL : ((Word(1) << patterns) - 1);
  m.domain_mask[1] = *clock_ring & m.valid;
  m.domain_mask[0] = ~*clock_ring & m.valid;
}

}  // namespace

extern "C" {

void* atpg_load(const char* path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) return nullptr;
  char magic[8];
  if (!in.read(magic, 8) || std::memcmp(magic, "ATPGMDL1", 8) != 0) return nullptr;
  Model* m = new Model();
  std::vector<int64_t> header, types;
  bool ok = read_array(in, header) && header.size() == 4 && read_array(in, types) &&
            read_array(in, m->fanin_start) && read_array(in, m->fanin) && read_array(in, m->fanout_start) &&
            read_array(in, m->fanout) && read_array(in, m->source_index) && read_array(in, m->obs_node) &&
            read_array(in, m->obs_domain) && read_array(in, m->fault_node) && read_array(in, m->fault_value);
  if (!ok) { delete m; return nullptr; }
  m->nodes = header[0]; m->sources = header[1]; m->observed = header[2]; m->faults = header[3];
  if ((int64_t)types.size() != m->nodes || (int64_t)m->fanin_start.size() != m->nodes + 1 ||
      (int64_t)m->fanout_start.size() != m->nodes + 1 || (int64_t)m->source_index.size() != m->nodes ||
      (int64_t)m->obs_node.size() != m->observed || (int64_t)m->fault_node.size() != m->faults) {
    delete m;
    return nullptr;
  }
  m->type.assign(types.begin(), types.end());
  for (int64_t node = 0; node < m->nodes; ++node)
    for (int64_t k = m->fanin_start[node]; k < m->fanin_start[node + 1]; ++k)
      if (m->fanin[k] >= node) { delete m; return nullptr; }
  m->source_node.assign(m->sources, -1);
  for (int64_t node = 0; node < m->nodes; ++node)
    if (m->source_index[node] >= 0) m->source_node[m->source_index[node]] = node;
  m->obs_of.assign(m->nodes, -1);
  for (int64_t obs = 0; obs < m->observed; ++obs) m->obs_of[m->obs_node[obs]] = obs;
  m->one.assign(m->nodes, 0);
  m->zero.assign(m->nodes, 0);
  return m;
}

void atpg_free(void* handle) { delete static_cast<Model*>(handle); }

// Good machine of up to 64 patterns; writes the observed values.
void atpg_good(void* handle, int patterns, const Word* source_one, const Word* source_zero, Word clock_ring,
               Word* obs_one, Word* obs_zero) {
  Model& m = *static_cast<Model*>(handle);
  set_block(m, patterns, &clock_ring);
  good_simulation(m, source_one, source_zero);
  for (int64_t obs = 0; obs < m.observed; ++obs) {
    obs_one[obs] = m.one[m.obs_node[obs]];
    obs_zero[obs] = m.zero[m.obs_node[obs]];
  }
}

void atpg_node_values(void* handle, const int64_t* nodes, int64_t count, Word* one, Word* zero) {
  Model& m = *static_cast<Model*>(handle);
  for (int64_t k = 0; k < count; ++k) { one[k] = m.one[nodes[k]]; zero[k] = m.zero[nodes[k]]; }
}

int64_t atpg_fault_sim(void* handle, int patterns, const Word* source_one, const Word* source_zero, Word clock_ring,
                       int8_t* status, int32_t* first, int32_t base, Word* masks, int threads) {
  Model& m = *static_cast<Model*>(handle);
  set_block(m, patterns, &clock_ring);
  good_simulation(m, source_one, source_zero);
  return fault_simulation(m, status, first, base, masks, threads);
}

// Random phase: blocks of 64 random patterns, one in ring_every on ring_clk,
// held sources forced; keeps each pattern that is the first to detect a fault.
// kept receives one byte per source of each kept pattern and kept_clock its clock.
int64_t atpg_random(void* handle, uint64_t seed, int max_blocks, int patience, int64_t min_new, int ring_every,
                    const int64_t* held_index, const int8_t* held_value, int held_count, int8_t* status,
                    int32_t* first, int64_t capacity, int8_t* kept, int8_t* kept_clock, int64_t* block_log,
                    int threads) {
  Model& m = *static_cast<Model*>(handle);
  std::vector<Word> one(m.sources), zero(m.sources);
  std::vector<int32_t> block_first(m.faults);
  int64_t kept_count = 0;
  int quiet = 0;
  for (int block = 0; block < max_blocks; ++block) {
    for (int64_t source = 0; source < m.sources; ++source) {
      one[source] = mix(seed ^ mix((uint64_t(block) << 32) ^ uint64_t(source)));
    }
    for (int k = 0; k < held_count; ++k) one[held_index[k]] = held_value[k] ? ALL : 0;
    for (int64_t source = 0; source < m.sources; ++source) zero[source] = ~one[source];
    Word ring = 0;
    for (int p = 0; p < 64; ++p)
      if (ring_every > 0 && p % ring_every == ring_every - 1) ring |= Word(1) << p;
    set_block(m, 64, &ring);
    good_simulation(m, one.data(), zero.data());
    std::vector<int8_t> before(status, status + m.faults);
    int64_t found = fault_simulation(m, status, block_first.data(), 0, nullptr, threads);
    Word useful = 0;
    for (int64_t fault = 0; fault < m.faults; ++fault)
      if (status[fault] == 1 && before[fault] == 0) useful |= Word(1) << block_first[fault];
    // renumber the first detections onto the kept patterns
    int32_t slot[64];
    for (int p = 0; p < 64; ++p) {
      slot[p] = -1;
      if (!((useful >> p) & 1)) continue;
      if (kept_count >= capacity) break;
      slot[p] = int32_t(kept_count);
      int8_t* row = kept + kept_count * m.sources;
      for (int64_t source = 0; source < m.sources; ++source) row[source] = int8_t((one[source] >> p) & 1);
      kept_clock[kept_count] = int8_t((ring >> p) & 1);
      ++kept_count;
    }
    for (int64_t fault = 0; fault < m.faults; ++fault) {
      if (status[fault] == 1 && before[fault] == 0) {
        int32_t target = slot[block_first[fault]];
        if (target < 0) status[fault] = 0;
        else first[fault] = target;
      }
    }
    block_log[block] = found;
    if (found < min_new) {
      if (++quiet >= patience) return kept_count | (int64_t(block + 1) << 32);
    } else {
      quiet = 0;
    }
    if (kept_count >= capacity) return kept_count | (int64_t(block + 1) << 32);
  }
  return kept_count | (int64_t(max_blocks) << 32);
}

}
