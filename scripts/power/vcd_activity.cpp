// toggle density (per ns) and duty of every bit of one VCD scope, for the power estimate
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  char value = 'x';
  long long since = 0;
  long long high = 0;
  long long toggles = 0;
};

struct Var {
  std::vector<std::string> names;  // one per bit, msb first
  std::vector<int> bits;           // index into the bit table, shared by aliases
};

int main(int argc, char **argv) {
  if (argc != 4 && argc != 6) {
    std::fprintf(stderr, "usage: vcd_activity VCD SCOPE OUTPUT [FROM_PS TO_PS]\n");
    return 2;
  }
  // the window, where one is given; otherwise the whole dump
  const long long from = argc == 6 ? std::atoll(argv[4]) : -1;
  const long long to = argc == 6 ? std::atoll(argv[5]) : -1;
  std::ifstream in(argv[1]);
  if (!in) {
    std::fprintf(stderr, "vcd_activity: cannot read %s\n", argv[1]);
    return 1;
  }
  const std::string scope = argv[2];

  // header
  std::vector<std::string> path;
  std::unordered_map<std::string, int> code_index;
  std::vector<Var> vars;
  std::vector<Bit> table;
  std::vector<std::vector<int>> code_bits;
  std::string line;
  bool defined = false;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string head;
    words >> head;
    if (head == "$scope") {
      std::string kind, name;
      words >> kind >> name;
      path.push_back(name);
    } else if (head == "$upscope") {
      path.pop_back();
    } else if (head == "$var") {
      std::string joined;
      for (size_t i = 0; i < path.size(); ++i) joined += (i ? "." : "") + path[i];
      if (joined != scope) continue;
      std::string kind, code, name, range;
      int width;
      words >> kind >> width >> code >> name >> range;
      Var var;
      if (width == 1) {
        var.names.push_back(name);
      } else {
        int msb, lsb;
        if (std::sscanf(range.c_str(), "[%d:%d]", &msb, &lsb) != 2) {
          std::fprintf(stderr, "vcd_activity: unread range of %s\n", name.c_str());
          return 1;
        }
        int step = msb >= lsb ? -1 : 1;
        for (int index = msb;; index += step) {
          var.names.push_back(name + "[" + std::to_string(index) + "]");
          if (index == lsb) break;
        }
      }
      auto found = code_index.find(code);
      if (found == code_index.end()) {
        std::vector<int> bits;
        for (int i = 0; i < width; ++i) {
          bits.push_back(table.size());
          table.emplace_back();
        }
        code_index[code] = code_bits.size();
        code_bits.push_back(bits);
      }
      var.bits = code_bits[code_index[code]];
      vars.push_back(var);
    } else if (head == "$enddefinitions") {
      defined = true;
      break;
    }
  }
  if (!defined || vars.empty()) {
    std::fprintf(stderr, "vcd_activity: no nets of scope %s\n", scope.c_str());
    return 1;
  }

  // value changes
  long long now = 0, start = -1;
  auto open_window = [&](long long time) {
    start = time;
    for (Bit &state : table) {
      state.high = 0;
      state.toggles = 0;
      state.since = time;
    }
  };
  auto change = [&](const std::vector<int> &bits, const char *value, size_t length) {
    size_t width = bits.size();
    for (size_t i = 0; i < width; ++i) {
      char bit;
      if (length >= width - i) {
        bit = value[length - (width - i)];
      } else {
        bit = (value[0] == '1') ? '0' : value[0];
      }
      if (bit == 'X' || bit == 'Z') bit = bit - 'A' + 'a';
      Bit &state = table[bits[i]];
      if (bit == state.value) continue;
      if (state.value == '1') state.high += now - state.since;
      bool known = (state.value == '0' || state.value == '1') && (bit == '0' || bit == '1');
      if (known && start >= 0) ++state.toggles;
      state.value = bit;
      state.since = now;
    }
  };
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    char head = line[0];
    if (head == '#') {
      long long time = std::atoll(line.c_str() + 1);
      if (to >= 0 && time > to) {
        now = to;
        break;
      }
      if (start < 0 && time >= from) open_window(from >= 0 ? from : time);
      now = time;
    } else if (head == '0' || head == '1' || head == 'x' || head == 'z' || head == 'X' || head == 'Z') {
      auto found = code_index.find(line.substr(1));
      if (found != code_index.end()) change(code_bits[found->second], line.c_str(), 1);
    } else if (head == 'b' || head == 'B') {
      size_t space = line.find(' ');
      auto found = code_index.find(line.substr(space + 1));
      if (found != code_index.end()) change(code_bits[found->second], line.c_str() + 1, space - 1);
    } else if (line.compare(0, 8, "$dumpoff") == 0) {
      break;
    }
  }
  long long span = now - start;
  if (start < 0 || span <= 0) {
    std::fprintf(stderr, "vcd_activity: the window is empty\n");
    return 1;
  }

  std::FILE *out = std::fopen(argv[3], "w");
  std::fprintf(out, "# window %lld %lld ps\n", start, now);
  size_t count = 0;
  for (const Var &var : vars) {
    for (size_t i = 0; i < var.bits.size(); ++i) {
      Bit &state = table[var.bits[i]];
      long long high = state.high + (state.value == '1' ? now - state.since : 0);
      std::fprintf(out, "%s %.6g %.4f\n", var.names[i].c_str(), state.toggles * 1000.0 / span,
                   double(high) / span);
      ++count;
    }
  }
  std::fclose(out);
  std::printf("vcd_activity: %zu nets over %.3f ns\n", count, span / 1000.0);
  return 0;
}
