// Switching activity of a VCD stream as SAIF, one file per window
//
// usage: vcd_activity PREFIX NAME:START_PS:END_PS ... < dump.vcd
// writes PREFIXNAME.saif for each window.  A window counts the changes at
// times t with START_PS <= t < END_PS; the dump must begin at or before the
// first window and reach past the last one.
#include <algorithm>
#include <cctype>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <iostream>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

namespace {

struct Bit {
    char value = 'x';    // latest value
    char settled = 'x';  // value at the end of the time step before stamp
    uint64_t stamp = 0;  // time step of the latest change
    uint64_t high = 0;
    uint64_t toggles = 0;
    uint64_t changed = UINT64_MAX;  // time step of the latest change as dumped
};

struct Signal {
    std::string name;
    int width = 1;
    int low = 0;
    size_t first = 0;  // index of its bit 0 in the bits table
};

struct Scope {
    std::string name;
    std::vector<std::unique_ptr<Scope>> children;
    std::vector<Signal> signals;
};

struct Code {
    size_t base = 0;
    size_t width = 0;
};

std::vector<Bit> bits;
uint64_t repeats = 0;  // changes of a bit dumped twice in one time step

// Totals of a bit at a window boundary
struct Mark {
    uint64_t toggles = 0;
    uint64_t high = 0;
};

struct Window {
    std::string name;
    uint64_t start = 0;  // in time steps of the dump
    uint64_t end = 0;
    size_t first = 0;  // index of its boundaries
    size_t last = 0;
};

// Codes as numbers: a VCD code is a string over '!' to '~', and read as a
// bijective base-94 number every such string has its own value
uint64_t code_number(const char* text, size_t length) {
    uint64_t value = 0;
    for (size_t i = length; i-- > 1;) value = 1 + static_cast<uint64_t>(text[i] - '!') + 94 * value;
    return static_cast<uint64_t>(text[0] - '!') + 94 * value;
}

std::unordered_map<uint64_t, Code> code_map;
std::vector<Code> code_table;  // dense form of code_map where the numbers allow it

const Code* find_code(const char* text, size_t length) {
    if (length == 0 || length > 9) return nullptr;
    const uint64_t number = code_number(text, length);
    if (!code_table.empty()) {
        if (number >= code_table.size() || code_table[number].width == 0) return nullptr;
        return &code_table[number];
    }
    auto found = code_map.find(number);
    return found == code_map.end() ? nullptr : &found->second;
}

// Only the last value of a bit in a time step counts
void settle(Bit& bit, uint64_t now) {
    if (bit.value == '1') bit.high += now - bit.stamp;
    if ((bit.settled == '0' && bit.value == '1') || (bit.settled == '1' && bit.value == '0')) bit.toggles++;
    bit.settled = bit.value;
    bit.stamp = now;
}

void change(Bit& bit, char value, uint64_t now) {
    if (bit.stamp != now) settle(bit, now);
    if (bit.changed == now) repeats++;
    bit.changed = now;
    bit.value = value;
}

// SAIF names escape every character other than letters, digits and '_'
std::string escaped(const std::string& name) {
    std::string out;
    for (char c : name) {
        if (!(isalnum(static_cast<unsigned char>(c)) || c == '_')) out += '\\';
        out += c;
    }
    return out;
}

// Seconds of one time step, from a timescale such as 1ps or 10ns
double step_seconds(const std::string& timescale) {
    size_t digits = 0;
    while (digits < timescale.size() && isdigit(static_cast<unsigned char>(timescale[digits]))) digits++;
    const double number = digits ? std::strtod(timescale.substr(0, digits).c_str(), nullptr) : 1.0;
    const std::string unit = timescale.substr(digits);
    const double scale = unit == "fs" ? 1e-15 : unit == "ps" ? 1e-12 : unit == "ns" ? 1e-9 : unit == "us" ? 1e-6 : unit == "ms" ? 1e-3 : 1.0;
    return number * scale;
}

void write_scope(FILE* out, const Scope& scope, const std::string& name, const std::vector<Mark>& from,
                 const std::vector<Mark>& to, uint64_t duration, int depth) {
    const std::string indent(depth, ' ');
    std::fprintf(out, "%s(INSTANCE %s\n", indent.c_str(), escaped(name).c_str());
    if (!scope.signals.empty()) {
        std::fprintf(out, "%s (NET\n", indent.c_str());
        for (const Signal& signal : scope.signals) {
            const std::string base = escaped(signal.name);
            for (int i = 0; i < signal.width; i++) {
                const size_t index = signal.first + i;
                const uint64_t high = to[index].high - from[index].high;
                const uint64_t toggles = to[index].toggles - from[index].toggles;
                std::string label = base;
                if (signal.width > 1) label += "\\[" + std::to_string(signal.low + i) + "\\]";
                std::fprintf(out, "%s  (%s (T0 %llu) (T1 %llu) (TX 0) (TC %llu))\n", indent.c_str(), label.c_str(),
                             static_cast<unsigned long long>(duration - high), static_cast<unsigned long long>(high),
                             static_cast<unsigned long long>(toggles));
            }
        }
        std::fprintf(out, "%s )\n", indent.c_str());
    }
    for (const auto& child : scope.children) write_scope(out, *child, child->name, from, to, duration, depth + 1);
    std::fprintf(out, "%s)\n", indent.c_str());
}

// Lines of standard input through a large buffer
class LineReader {
  public:
    bool next(const char*& line, size_t& length) {
        for (;;) {
            char* start = buffer_.data() + begin_;
            char* newline = static_cast<char*>(std::memchr(start, '\n', end_ - begin_));
            if (newline) {
                line = start;
                length = static_cast<size_t>(newline - start);
                begin_ += length + 1;
                return true;
            }
            if (eof_) {
                if (begin_ == end_) return false;
                line = start;
                length = end_ - begin_;
                begin_ = end_;
                return true;
            }
            std::memmove(buffer_.data(), start, end_ - begin_);
            end_ -= begin_;
            begin_ = 0;
            if (end_ == buffer_.size()) buffer_.resize(buffer_.size() * 2);
            const size_t got = std::fread(buffer_.data() + end_, 1, buffer_.size() - end_, stdin);
            if (got == 0) eof_ = true;
            end_ += got;
        }
    }

  private:
    std::vector<char> buffer_ = std::vector<char>(1 << 24);
    size_t begin_ = 0;
    size_t end_ = 0;
    bool eof_ = false;
};

std::vector<std::string> words_of(const char* line, size_t length) {
    std::vector<std::string> words;
    size_t i = 0;
    while (i < length) {
        while (i < length && isspace(static_cast<unsigned char>(line[i]))) i++;
        size_t j = i;
        while (j < length && !isspace(static_cast<unsigned char>(line[j]))) j++;
        if (j > i) words.emplace_back(line + i, j - i);
        i = j;
    }
    return words;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc < 3) {
        std::cerr << "usage: vcd_activity PREFIX NAME:START_PS:END_PS ... < dump.vcd\n";
        return 2;
    }
    const std::string prefix = argv[1];
    std::vector<Window> windows;
    std::vector<uint64_t> boundaries_ps;
    for (int i = 2; i < argc; i++) {
        const std::string text = argv[i];
        const size_t first = text.find(':');
        const size_t second = first == std::string::npos ? std::string::npos : text.find(':', first + 1);
        char* rest = nullptr;
        Window window;
        if (second != std::string::npos) {
            window.name = text.substr(0, first);
            window.start = std::strtoull(text.c_str() + first + 1, &rest, 10);
            window.end = std::strtoull(text.c_str() + second + 1, nullptr, 10);
        }
        if (second == std::string::npos || window.name.empty() || window.end <= window.start) {
            std::cerr << "vcd_activity: " << text << " is not NAME:START_PS:END_PS with START_PS < END_PS\n";
            return 2;
        }
        windows.push_back(window);
        boundaries_ps.push_back(window.start);
        boundaries_ps.push_back(window.end);
    }
    std::string timescale = "1ps";
    Scope root;
    std::vector<Scope*> stack{&root};
    LineReader reader;
    const char* line = nullptr;
    size_t length = 0;

    // Header, one declaration a line as Verilator writes it
    bool in_timescale = false;
    uint64_t largest = 0;
    while (reader.next(line, length)) {
        const std::vector<std::string> words = words_of(line, length);
        if (words.empty()) continue;
        if (in_timescale || words[0] == "$timescale") {
            for (const std::string& word : words) {
                if (word == "$timescale") {
                    timescale.clear();
                    in_timescale = true;
                } else if (word == "$end") {
                    in_timescale = false;
                } else if (in_timescale) {
                    timescale += word;
                }
            }
        } else if (words[0] == "$scope" && words.size() >= 3) {
            auto child = std::make_unique<Scope>();
            child->name = words[2];
            Scope* next = child.get();
            stack.back()->children.push_back(std::move(child));
            stack.push_back(next);
        } else if (words[0] == "$upscope") {
            if (stack.size() > 1) stack.pop_back();
        } else if (words[0] == "$var" && words.size() >= 5) {
            Signal signal;
            signal.name = words[4];
            signal.width = std::atoi(words[2].c_str());
            if (words.size() >= 6 && words[5] != "$end") {
                int high = 0, low = 0;
                if (std::sscanf(words[5].c_str(), "[%d:%d]", &high, &low) == 2) signal.low = low < high ? low : high;
            }
            const std::string& code = words[3];
            const uint64_t number = code_number(code.data(), code.size());
            auto found = code_map.find(number);
            if (found == code_map.end()) {
                found = code_map.emplace(number, Code{bits.size(), static_cast<size_t>(signal.width)}).first;
                bits.resize(bits.size() + signal.width);
                if (number > largest) largest = number;
            } else if (found->second.width != static_cast<size_t>(signal.width)) {
                std::cerr << "vcd_activity: code " << code << " is declared " << found->second.width << " and "
                          << signal.width << " bits wide\n";
                return 1;
            }
            signal.first = found->second.base;
            stack.back()->signals.push_back(signal);
        } else if (words[0] == "$enddefinitions") {
            break;
        }
    }
    if (largest < (uint64_t{1} << 26)) {
        code_table.resize(largest + 1);
        for (const auto& entry : code_map) code_table[entry.first] = entry.second;
    }

    // Boundaries in time steps of the dump, each with the totals of every bit there
    const double step = step_seconds(timescale);
    std::vector<uint64_t> boundaries;
    for (uint64_t ps : boundaries_ps) boundaries.push_back(static_cast<uint64_t>(ps * 1e-12 / step + 0.5));
    std::vector<uint64_t> sorted = boundaries;
    std::sort(sorted.begin(), sorted.end());
    sorted.erase(std::unique(sorted.begin(), sorted.end()), sorted.end());
    for (size_t i = 0; i < windows.size(); i++) {
        windows[i].start = boundaries[2 * i];
        windows[i].end = boundaries[2 * i + 1];
        windows[i].first = static_cast<size_t>(std::lower_bound(sorted.begin(), sorted.end(), windows[i].start) - sorted.begin());
        windows[i].last = static_cast<size_t>(std::lower_bound(sorted.begin(), sorted.end(), windows[i].end) - sorted.begin());
    }
    std::vector<std::vector<Mark>> marks(sorted.size());
    size_t next_mark = 0;
    auto take_marks = [&](uint64_t until) {
        while (next_mark < sorted.size() && sorted[next_mark] <= until) {
            std::vector<Mark>& mark = marks[next_mark];
            mark.resize(bits.size());
            for (size_t i = 0; i < bits.size(); i++) {
                settle(bits[i], sorted[next_mark]);
                mark[i].toggles = bits[i].toggles;
                mark[i].high = bits[i].high;
            }
            next_mark++;
        }
    };

    // Value changes
    uint64_t now = 0;
    uint64_t start = 0;
    bool started = false;
    uint64_t unknown = 0;
    uint64_t malformed = 0;
    bool past = false;
    while (reader.next(line, length)) {
        if (length == 0 || past) continue;
        const char first = line[0];
        if (first == '#') {
            const uint64_t time = std::strtoull(line + 1, nullptr, 10);
            if (!started) {
                start = time;
                started = true;
                for (Bit& bit : bits) bit.stamp = time;
                if (!sorted.empty() && sorted.front() < start) {
                    std::cerr << "vcd_activity: the dump begins at " << start << " after the first window boundary "
                              << sorted.front() << "\n";
                    return 1;
                }
            }
            // changes at a boundary belong to the window that it opens
            take_marks(time);
            if (next_mark == sorted.size()) {
                past = true;
                continue;
            }
            now = time;
        } else if (first == 'b' || first == 'B') {
            const char* space = static_cast<const char*>(std::memchr(line, ' ', length));
            if (!space) {
                malformed++;
                continue;
            }
            const char* code = space + 1;
            const Code* target = find_code(code, length - static_cast<size_t>(code - line));
            if (!target) {
                unknown++;
                continue;
            }
            // The value's last character is bit 0; upper bits left out are 0
            const size_t given = static_cast<size_t>(space - line) - 1;
            for (size_t i = 0; i < target->width; i++) {
                const char value = i < given ? static_cast<char>(tolower(space[-1 - static_cast<long>(i)])) : '0';
                change(bits[target->base + i], value, now);
            }
        } else if (first == '0' || first == '1' || first == 'x' || first == 'z' || first == 'X' || first == 'Z') {
            const Code* target = find_code(line + 1, length - 1);
            if (!target) {
                unknown++;
                continue;
            }
            change(bits[target->base], static_cast<char>(tolower(first)), now);
        }
    }
    if (!started || next_mark < sorted.size()) {
        std::cerr << "vcd_activity: the dump ends before the last window boundary\n";
        return 1;
    }
    if (unknown || malformed) {
        std::cerr << "vcd_activity: " << unknown << " changes of undeclared codes and " << malformed
                  << " changes without a code; the dump is not trusted\n";
        return 1;
    }
    std::vector<char> out_buffer(1 << 24);
    for (const Window& window : windows) {
        const std::string path = prefix + window.name + ".saif";
        FILE* out = std::fopen(path.c_str(), "w");
        if (!out) {
            std::cerr << "vcd_activity: cannot write " << path << "\n";
            return 1;
        }
        std::setvbuf(out, out_buffer.data(), _IOFBF, out_buffer.size());
        const uint64_t duration = window.end - window.start;
        std::fprintf(out, "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"vcd_activity\")\n"
                     "(DIVIDER / )\n(TIMESCALE %s)\n(DURATION %llu)\n",
                     timescale.c_str(), static_cast<unsigned long long>(duration));
        for (const auto& child : root.children)
            write_scope(out, *child, child->name, marks[window.first], marks[window.last], duration, 0);
        std::fprintf(out, ")\n");
        if (std::fclose(out) != 0) {
            std::cerr << "vcd_activity: cannot write " << path << "\n";
            return 1;
        }
        std::cerr << "vcd_activity: window " << window.name << " " << window.start << " to " << window.end << " of "
                  << timescale << ", " << path << "\n";
    }
    std::cerr << "vcd_activity: " << bits.size() << " bits from " << start << ", " << windows.size() << " windows, "
              << repeats << " repeated changes in a time step\n";
    return 0;
}
